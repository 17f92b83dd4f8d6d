# The port reference register in the judge, on release 1.1

The top's constraints time every input and output port against the
register nearest the mean clock arrival, which `at_mean_arrival` picks
while the SDC is read. Until now that register and its arrival could only
be read with a print added to a scratch session, as for the figures of
known issue 2 in "What sets the fast WNS" of
runs/2026-12-24-bar-attempts.md. The judge now writes them into
`judge.json` as `port_reference` (commit c8afb40). Each session writes its
constraints back with `write_sdc`, takes the `-reference_pin` of every port
delay from that file, and reads the pin's late and early clock arrival
with the judge's derates. Four judge tests on the small case check the
pin, its clock, the port counts and both arrivals, at_mean_arrival's pick
and a reference pin without a clock arrival. All four failed on the judge
before the change, and the 34 judge tests pass after it.

## Run

The judge of commit c8afb40 timed release 1.1's baseline and cuamba
results, kept in a clean clone of 6d7ac15 with the full build of run 19.
The run descriptions were written by flow/top/judge_run.py with that
clone as its root, and are byte-equal to the release's own. The output
went to build/release11/judge/{baseline,cuamba} of this worktree, with
`--jobs 2`, one run after the other. The baseline took 406 s and the
cuamba run 482 s, with the machine lightly loaded.

Every figure of both judge.json files equals the release's
(build/top/full/judge/{baseline,cuamba}/judge.json of the clone), key by
key. Only `seconds` and the path of the run description differ, and
`port_reference` is the one new key. `compare` of the two new results
with the release's noise result (build/release11/judge/compare.txt) is
identical to the release's compare.txt, 20 of 22 bars met.

## Reference registers

Every session references all 526 input and 266 output ports to one pin.
The pins and their arrivals are listed below, in ps.

| Run | Mode | Corner | Reference pin | Late | Early |
|---|---|---|---|---|---|
| Baseline | func | slow | g_buffer[0].u_buffer/g_input[1].u_beats.entry[3][51]$_DFFE_PP_/CLK | 563.1 | 484.4 |
| Baseline | func | fast | g_parser[0].u_parser/u_ingress.entry[0][55]$_DFFE_PP_/CLK | 331.4 | 284.4 |
| Baseline | func | typical | g_parser[3].u_parser/sweep_flow[6]$_SDFFE_PN0P_/CLK | 418.4 | 357.2 |
| Baseline | test | slow | g_buffer[1].u_buffer/g_input[1].u_beats.entry[4][156]$_DFFE_PP_/CLK | 681.7 | 585.3 |
| Baseline | test | fast | g_buffer[1].u_buffer/g_input[1].u_beats.entry[3][121]$_DFFE_PP_/CLK | 387.5 | 332.6 |
| Baseline | test | typical | g_buffer[0].u_buffer/g_input[1].u_beats.entry[2][141]$_DFFE_PP_/CLK | 500.1 | 427.5 |
| cuamba (run 19) | func | slow | g_buffer[1].u_buffer/g_input[0].u_beats.entry[2][53]$_DFFE_PP_/CLK | 899.7 | 769.3 |
| cuamba (run 19) | func | fast | g_buffer[1].u_buffer/g_input[0].u_beats.entry[2][55]$_DFFE_PP_/CLK | 477.7 | 410.4 |
| cuamba (run 19) | func | typical | g_parser[2].u_parser/u_ingress.entry[3][38]$_DFFE_PP_/CLK | 629.5 | 540.4 |
| cuamba (run 19) | test | slow | g_buffer[1].u_buffer/g_input[1].u_beats.entry[0][174]$_DFFE_PP_/CLK | 930.4 | 798.0 |
| cuamba (run 19) | test | fast | g_parser[2].u_parser/u_ingress.entry[5][62]$_DFFE_PP_/CLK | 490.0 | 422.1 |
| cuamba (run 19) | test | typical | g_parser[2].u_parser/u_ingress.entry[8][2]$_DFFE_PP_/CLK | 648.8 | 558.0 |

The judge's own table for the cuamba run reads:

```
Port reference  Pin                                                                  Clock        Late (ps)  Early (ps)
func/fast       g_buffer[1].u_buffer/g_input[0].u_beats.entry[2][55]$_DFFE_PP_/CLK   clk             477.71      410.42
```

At the fast corner in func mode both registers agree with the scratch
reading: g_parser[0] entry[0][55] at 331.4 ps late in the baseline, and
g_buffer[1] entry[2][55] at 477.7 ps late in release 1.1. The early
arrival of the reference is a new reading. The capture register's early
arrival and the data path of that record (271.9 and 354.2 ps, 399.1 and
360.7 ps) belong to the worst path, not to the reference, so the judge
does not report them and they were not read again.

Each session loads one corner, so the constraints pick the register at
each corner on its own, and the pick moves between partitions from one
corner to the next. In the baseline the func reference lies in a packet
buffer at the slow corner and in a parser at the fast and typical ones. At
the typical corner, where setup WNS is also missed, the cuamba run's
reference is a parser register at 629.5 ps late against the baseline's at
418.4 ps.

## Not checked

The noise run was not judged again, nor was the reduced chain. That the judge's pin is the one
that at_mean_arrival chose was checked on the small case, and at full size
only against the scratch reading at func fast.
