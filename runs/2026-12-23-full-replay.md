# Replay of run 14's change list at full size

## Replay

Until this run, replay onto a fresh database had been shown on the small
case alone (tests/tool). The full-size change list of run 14 was now
replayed with `make -f Makefile -f flow/replay.mk replay VARIANT=full` at
commit ae97dd4, and the reduced chain's run 14b with `VARIANT=reduced`. The target reads the
cuamba run's results and runs none of its stages again. Each stage goes
onto a fresh copy of the database that it expects, and the result is
compared with the database that the tool wrote for that stage:

| Stage | Applied to a copy of | Compared with |
|---|---|---|
| place | `start/results/3_place.odb` | `cuamba/tool/trunk.odb` |
| final | `cuamba/results/6_final.odb` (the flow's routed database) | `cuamba/final/results/6_final.odb` (the judged database) |

The full change list has 4710 lines. Stage place holds the trunk and the
build's three refine rounds (34 cells created), and stage final resizes
cuamba_buf_13 from BUFx12f to BUFx4, writes the wires of cuamba_net_3 and
cuamba_net_19 again, and removes and places the fill again (201,030
filler instances). The reduced list's stage final inserts cuamba_dly_19
ahead of cuamba_dly_17.

Two checks are made on each stage. `cuamba-cts replay --compare`
compares the instances and their masters, the net of every instance and
port terminal, the placement (location, orientation, status) of every
instance, and the wire shapes of every trunk net. `flow/replay_digest.tcl`
then takes the tool's digest of both databases, which covers the same
netlist and placement and the wire shapes of every net.

## Results

Every comparison found no difference, and every digest pair was equal.
The counts are those of the reference database, as printed by the tool:

| Variant | Stage | Instances | Connected nets | Terminals | Trunk nets | Wire segments | Vias | Patches | Differences |
|---|---|---|---|---|---|---|---|---|---|
| full | place | 12,788 | 4,831 | 33,899 | 36 | 297 | 369 | 125 | 0 |
| full | final | 214,070 | 5,083 | 440,301 | 36 | 298 | 370 | 131 | 0 |
| reduced | place | 6,835 | 1,809 | 17,909 | 46 | 389 | 477 | 171 | 0 |
| reduced | final | 111,840 | 1,836 | 228,709 | 47 | 396 | 487 | 175 | 0 |

The digests of the replayed and the reference databases are listed
below, from `build/top/VARIANT/replay/summary.txt`.

```
full     place  12788-4831-567ca0ff-7b610142
full     final  214070-5083-01fc8b88-5a6acfc4
reduced  place  6835-1809-1feab004-a9ffceaf
reduced  final  111840-1836-f8016b19-f813940a
```

The times below were measured on the same runs, with a load average of
7 to 9 from other work on the 15 cores. Replay and its comparison run in
one thread each.

| Variant | place: replay and compare | place: digests | final: replay and compare | final: digests | Whole target |
|---|---|---|---|---|---|
| full | 3 s | 2 s | 32 s | 10 s | 47.4 s |
| reduced | 2 s | 1 s | 16 s | 5 s | 23.6 s |

Most of stage final's time is the two snapshots of the comparison. A
replay of stage final alone, without `--compare`, took 6.6 s at full
size, and of stage place 0.8 s.

## Checks on bad inputs

Each check was made to fail on a damaged input at full size. The change
lists were copies of run 14's with one line removed or added, given to
the target by `REPLAY_CHANGES`, and the two moved-cell cases ran
`cuamba-cts replay` directly on copies moved by tests/tool/perturb.tcl.

| Bad input | Result |
|---|---|
| Stage place without one point of clk_root's wire (line 377) | 1 difference (wires of clk_root), target failed |
| Stage final without the resize of cuamba_buf_13 (line 4465) | 309 differences (the master, and 77 fill instances in that row by name, terminals and placement), target failed |
| Stage final with a line that removes the wire of net3566, a data net | `--compare` found no difference, the digest differed (214070-5083-bd9d3616-8b0acafe), target failed |
| A change list that does not exist | target stopped before writing its folder, exit status 2 |
| Reference trunk.odb with place3567 moved by one site | exit status 1, 1 placement difference |
| Fresh start database with place3567 moved by one site | refused by the stage's digest, exit status 2 |

One damaged list passed: stage final without the line that places
cuamba_buf_13 (line 4470). The resize keeps the cell where it stood, so
the line changes nothing and the result is the same database.

## Fix in the tool

`--compare` wrote its snapshots to the `compare` folder of the
configuration's output folder, which is the cuamba run's own `tool`
folder. A replay against a finished run therefore wrote into that run's
results. The snapshots now go to `compare_STAGE` beside the replayed
database, and the command prints the counts above (commit 5b5f8bb,
test `test_replay_command_compares_beside_its_output`, which failed with
the old folder).

## Not compared

- Stage final was applied to run 14's own routed database. The chain of
  a replayed place stage, the flow's routing and a replayed final stage
  was not run, so the flow's own repeatability is not shown here.
- Special wires (the supply grid), parasitics, the written netlist and
  SPEF, and database properties such as the stage markers and the trunk
  rule's definition are in neither check. The judge was not run on the
  replayed databases.
- Nets without terminals are not counted or compared by `--compare`,
  though the digest counts every net.
