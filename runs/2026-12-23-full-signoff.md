# Sign-off of run 14's full-size tops, one check a run

The final databases of run 14 (record "The reduced chip on small SRAMs,
and refine rounds checked on their timing") were signed off with signoff
1.6d, each check in a run and a folder of its own:
placement, routing, antenna, drc, electrical and equiv, on the stock
baseline (`build/top/full/baseline/results/6_final.odb`, SHA-256 74889d8a)
and on the cuamba top (`build/top/full/cuamba/final/results/6_final.odb`,
8140c2bc), both against the synthesized netlist of the shared start
database (43b82e66). The aim was to turn "no new DRC violation" and the
other sign-off bars into measured figures for both tops.

## 1 Commands

The drc check could not run at first. The flow's final stage writes no
GDS and the frozen configuration names none, so the check stopped at once:

    ERROR drc          0 of 1 items passed, 12 s
            error run: the configuration has no files.gds (the final layout with its cells)

Each top's GDS was therefore streamed with the flow's own `do-gds` step
from a copy of its final DEF, with the three partitions as empty cells
(`GDS_ALLOW_EMPTY`), and signoff/swchip_gds.toml includes the frozen
configuration and adds `files.gds`. A first attempt with the DEF linked
instead of copied read none of the LEFs, because KLayout looks for them
relative to the DEF's real folder. It gave 38,231 "Invalid via name"
warnings and stopped. The six checks then ran as below, the drc on 3
cores and the rest on 1 beside it.

    signoff run signoff/swchip_gds.toml -j 3 -D variant=full -D top=full -D run=baseline \
      -D period_ps=1200 -D gds=build/top/full/signoff_gds/baseline/results/6_final.gds \
      --only drc --out build/top/full/signoff_baseline_drc

The cuamba top was read as `-D top=full/signoff_view -D run=cuamba`
through a folder of links, as before. The release target of
flow/signoff.mk was then run with one core for each check, from a
makefile that includes the Makefile and flow/signoff.mk, with the finished
runs held:

    make -f TEST.mk -o baseline -o cuamba VARIANT=full SIGNOFF_CORES=1 release_signoff

It reproduced every verdict, item text and figure of the runs above on
both tops (98 minutes in all, of which the drc took 44 and 36). The
comparison that ends it, flow/signoff_compare.py, exited with status 2 on
a copy of these folders with the cuamba top's equiv report removed, with
that report cut short, and with a drc report from the run without a GDS.

## 2 Verdicts

The table below gives each check's verdict and counts. The drc row counts
the markers of signoff's standard run, which checks a sample of 228 of the
die's 1140 windows of 10 um, and of a second run on every window (section
3).

| Check | Baseline | Cuamba top |
|---|---|---|
| placement | pass, 3440 cells, 355.0 um2 | pass, 3360 cells, 339.0 um2 |
| routing | pass, 0 rule, 0 open, 0 short, 194,629 um | pass, 0 rule, 0 open, 0 short, 194,841 um |
| antenna | N/A, the kit has no antenna rules | N/A, the same |
| drc, 228 windows | pass, 0 judged, 31,877 stock markers | pass, 0 judged, 31,413 stock markers |
| drc, 1140 windows | pass, 0 judged, 147,552 stock markers | pass, 0 judged, 147,274 stock markers |
| electrical, slew SS / TT / FF | fail, 11 / 3 / 3 pins in each mode | fail, 9 / 1 / 0 pins in each mode |
| electrical, capacitance | pass, worst 3.22 fF against 23.04 | pass, worst 4.04 fF against 23.04 |
| equiv | pass, 266 outputs, 5 registers, 1480 macro inputs | pass, the same |

The standard drc took 791 s on the baseline and 688 s on the cuamba top.
No failing item of any check names a trunk cell or net.

## 3 DRC on every window

signoff draws its windows from their wire counts, so the two tops' samples
differ, and their stock markers cannot be matched one by one. signoff's
drc was run again on every window by raising its sample size at run time,
with nothing in /opt/signoff edited:

    /opt/eda/bin/python3 -I -B -c 'import sys; sys.path.insert(0, "/opt/signoff"); \
      import signoff.asap7 as kit; kit.WINDOWS_AT_LEAST = 10**6; \
      from signoff.cli import main; sys.exit(main())' \
      run signoff/swchip_gds.toml -j 3 ... --only drc --out build/top/full/signoff_RUN_drc_all
    python3 flow/signoff_compare.py build/top/full --drc-folder 'signoff_{run}_drc_all'

Both runs passed with no judged marker (3934 s and 3587 s). The stock
markers, of rules that the kit's stock blocks break too and that signoff
does not judge, were matched by rule and box, with the counts below. A
marker is counted at the trunk when it lies within 0.1 um of a trunk
net's routed segment.

| Rule | Baseline | Cuamba top | Only in baseline | Only in cuamba top | Of those, at the trunk |
|---|---|---|---|---|---|
| GATE.S.1, LIG.*, V0.S.1 | 94 | 94 | 0 | 0 | 0 |
| M1.S.2 | 44 | 44 | 15 | 15 | 0 |
| M1.S.6 | 5 | 5 | 2 | 2 | 0 |
| M4.S.3 | 5 | 5 | 5 | 5 | 0 |
| M4.S.4 | 1 | 3 | 1 | 3 | 0 |
| M4.S.5 | 354 | 318 | 232 | 196 | 4 |
| M5.S.5 | 84 | 58 | 66 | 40 | 2 |
| V1.S.4 | 10 | 12 | 1 | 3 | 0 |
| V2.M3.AUX.2 | 42,183 | 42,183 | 0 | 0 | 0 |
| V4.M5.AUX.2 | 84,366 | 84,366 | 0 | 0 | 0 |
| V5.M6.AUX.2 | 20,406 | 20,186 | 937 | 717 | 57 |

The cuamba top has 981 stock markers that the baseline has not and lacks
1259 that it has. Only M4.S.4 (+2) and V1.S.4 (+2) grow, and their new
markers lie on data nets of the top's own logic, not at the trunk. The
63 markers at the trunk are of three stock rules (M4.S.5, M5.S.5 and
V5.M6.AUX.2) that the baseline breaks 20,844 times. A first attempt to run the flow's deck on the whole
die at once in KLayout was stopped after 22 minutes, while it was still on
the well rules near the start of the deck.

## 4 Electrical

Both tops fail the 320 ps slew limit at the slow corner, in both modes.
The cuamba top's pins over the limit are all data-path placement buffers
at the end of 137 to 224 um nets that a partition output drives (pb_data,
pb_desc and net2958), and none is on a trunk cell or net:

    fail slew/func/SS: 9 pins over; worst place3493/A 0.3959 ns (at most 0.32), place3317/A 0.358 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst place3493/A 0.3209 ns (at most 0.32)

Most of these nets read 270 to 400 ps in one top or the other, and which
of them cross the limit follows each top's routing. pb_data[182] runs on
M5 and M6 in the baseline and on M2 and M3 in the cuamba top, while
pb_data[217] has the same layers in both and still differs by 35 ps. The
slews below were read at the slow
corner on the checks' own databases and SPEF, and the layers from the
final DEF.

| Pin | Net | Baseline (ps) | Cuamba top (ps) | Layers, baseline | Layers, cuamba top |
|---|---|---|---|---|---|
| place3493/A | pb_data[182] | 112.4 | 395.9 | M5, M6 | M2, M3 |
| place3317/A | pb_desc[99] | 285.8 | 358.0 | M4, M5 | M2, M3 |
| place3565/A | pb_data[149] | 271.8 | 350.6 | M5, M6 | M3, M4 |
| place3417/A | pb_data[217] | 298.0 | 333.3 | M4, M5 | M4, M5 |
| place3567/A | pb_data[148] | 398.6 | 155.0 | M2, M5 | M5, M6 |
| place3315/A | pb_desc[100] | 360.1 | 330.6 | M5, M6 | M2, M3 |
| u_rootmux/mux/B2 | test_mode | 404.9 | 202.6 | M2 to M4, M7 | M4, M7 |

The baseline's worst pins are the root clock mux's select inputs, on the
test_mode net and on the 181 um net from its select inverter, which is 5
um long in the cuamba top. In the cuamba top eight pins at SS and one at
TT are over the limit that the baseline has under it. Ten baseline pins at
SS, three at TT and three at FF are under it in the cuamba top, and
place3315/A is over it in both. Fanout was not
judged, because neither Liberty nor the SDC limits it.

## 5 Not checked

- Antenna: signoff gives N/A because the kit's technology and cell LEFs
  hold no antenna statement. `check_antennas` in OpenROAD on both final
  databases reported 0 net and 0 pin violations, which with no rule to
  apply measures nothing.
- The partitions have no GDS at the top. drc takes them as their LEF pins
  and does not look inside them.
- The routing check holds nets with a non-default rule to the LEF's
  spacing, so the trunk's double-spacing rule was not checked by signoff.
  The flow's detailed router ended with no violation on both tops.
- lvs, power, ir and the timing checks were not run.
