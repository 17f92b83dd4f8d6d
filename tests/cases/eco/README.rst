.. ------------------------------------------------------------------
.. README.rst  Stand-in trunk cells of the eco tests
.. ------------------------------------------------------------------

=======================
Eco test cells and view
=======================

1 Cells
=======

``eco_slow.lib`` and ``eco_fast.lib`` hold single-input cells whose rise
delay and slew are linear in load, and in input slew for the slew, so that
an edit's change of arrival can be worked out by hand. Every time at the
fast corner is half the slow one, and wire delay is the same at both, so
for any edit the slow change less twice the fast change is the change of
wire delay alone. Capacitance and area are the same at both corners. Whether
a cell is a buffer or a delay cell is set by the technology that a test
builds, not by the file.

The slow-corner figures are listed below, with the delay as
``d0 + k * load`` and the slew as ``s0 + a * input slew + b * load``.

======== ========= ====== ====== ========= ====== ==== ======== ==========
Cell     Input fF  Area   d0 ps  k ps/fF   s0 ps  a    b ps/fF  Max cap fF
======== ========= ====== ====== ========= ====== ==== ======== ==========
BUF_S    1.0       0.20   20.0   1.00      20.0   0    0        100
BUF_Y    0.5       0.20   2.0    0.50      20.0   0    0        100
DLY_L    0.5       0.30   40.0   0.20      20.0   0    0        100
DLY_M    0.5       0.30   25.0   0.20      20.0   0    0        100
DLY_T    0.5       0.20   2.5    0.50      20.0   0    0        100
BUF_B    1.0       0.20   20.0   0.25      10.0   0    0.3      200
BUF_W    1.0       0.15   15.0   0.60      10.0   0    0.5      200
DLY_B    1.0       0.30   30.0   0.50      25.0   0    0.5      200
BUF_R    1.0       0.20   10.0   0.50      20.0   0    0        100
BUF_R2   1.0       0.25   14.5   0.50      20.0   0    0        100
BUF_FLAT 1.0       0.20   10.0   0         20.0   0    0        100
DLY_R3   1.0       0.20   3.0    0.50      20.0   0    0        100
DLY_F    1.0       0.30   4.4    0.50      20.0   0    0        100
DLY_J    1.0       0.30   9.0    0         20.0   0    0        100
DLY_K    1.0       0.30   2.5    2.00      20.0   0    0        100
DLY_R40  1.0       0.40   40.0   0.50      20.0   0    0        100
DLY_S1   1.0       0.20   21.0   0.50      20.0   0    0        100
DLY_S2   1.0       0.40   20.0   0.50      20.0   0    0        100
DLY_C05  0.5       0.30   20.0   0.50      20.0   0    0        100
DLY_C12  1.2       0.50   20.0   0.50      20.0   0    0        100
DLY_D1   1.0       0.50   20.0   0.50      20.0   0    0        100
DLY_D2   1.0       0.25   20.0   0.50      20.0   0    0        100
DLY_E1   1.0       0.30   20.0   0.50      20.0   0    0        100
DLY_E2   1.0       0.30   20.0   0.50      20.0   0    0        100
BUF_SL   8.0       0.20   20.0   0         5.0    0.5  4.0      100
BUF_MC   5.5       0.20   20.0   0         20.0   0    0        6
BUF_MX   5.5       0.20   20.0   0         20.0   0    0        100
======== ========= ====== ====== ========= ====== ==== ======== ==========

2 Abstract
==========

``part_e.lef`` is a 40 x 30 um partition with its clock pin ``clk`` on M5 at
the bottom edge and two data pins on M4. The tests compare it with a
``masters`` entry of the design dump that is built in the test, and change
that entry for each difference.
