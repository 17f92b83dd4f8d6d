# Known-issue histories

This record holds the history of README known issues whose runs have no
record of their own. The README keeps each issue's present figure and
cause.

## 11 CI time

`.ci/run` has run the reduced chain beside the other tests since commit
6b1597b. Its first two clean clones, 16.1 and 18.4 minutes on an idle
machine, are in "The reduced chip on small SRAMs, and refine rounds
checked on their timing (run 14)", and the clone of 6d7ac15 beside the
partitions of release 1.1 is in "Release 1.1: `make full` from a clean
checkout". The other clean clones since then are listed below. Every one
passed.

| Date | Commit | Time (min) | Beside it |
|---|---|---|---|
| 23 December | 3f4f5f2 | 40.7 | arrangement B's routing runs |
| 23 December | 78c7bbc | 26.3 | arrangement B's routing runs |
| 24 December | 158adfd | 33.4 | full-size runs |
| 24 December | 77316bb | 22.4 | full-size runs |
| 24 December | 9e39b4c | 22.3 | nothing but three short timing sessions, on the machine of release 1.1 |

The two clones of 23 December gave 691 + 10 passed tests with 1 strict
expected failure, the chain's 32 passed with 2 strict expected failures,
16570 testbench checks and 4 planted faults caught. On 77316bb the chain's
expectations held unchanged (32 passed, 2 strict expected failures). The
clone of 9e39b4c gave the counts of 6d7ac15's (763 + 10 passed).

Neither time of 23 December is that of an idle machine. The clone of
9e39b4c, unloaded, misses the twenty minutes by about 2 minutes, and the
reduced chain is its critical path. Load beside the chain had added about
25% to it before, and CI took up to 21.5 minutes on the earlier machine
("Reduced chain, trunk placement and the final refine round").
