=======================================
Outline sizing from the first syntheses
=======================================

1. Runs
=======

Three syntheses of the RTL were run while the units were still being
written, with the settings of ``flow/config.mk`` (Yosys with ``read_slang``,
hierarchy kept, SS libraries, LVT, RVT and SLVT, no adder map, ABC speed
script at 1000 ps). The table gives their totals, as counted by
``flow/report_units.tcl`` on the synthesis database.

========  ===============  ========  ==============  =======
Run       Standard cells   Flops     Cell area um2   SLVT
========  ===============  ========  ==============  =======
synth-1   142,301          25,105    19,054          25.8%
synth-2   117,255          23,585    16,347          26.5%
synth-3   115,864          24,641    16,387          24.2%
========  ===============  ========  ==============  =======

The plan expected about 50,000 instances and 11,000 um2 of cells. The block
comes out 2.3 times that count and 1.5 times that area. The macros add
2,996 um2 (four 128x64 and eight 64x64 regfiles).

2. Cells by unit
================

The first synthesis (synth-1) and the one that was placed (synth-3) are
listed by top-level instance.

==================  ===========  ======  ===========  ======  ==============
Unit                synth-1      flops   synth-3      flops   synth-3 um2
==================  ===========  ======  ===========  ======  ==============
u_switch            23,310       7,316   20,004       7,324   3,472
u_tracker0..3       11,677-      1,354   9,491-       970     1,146-1,204
                    11,895                9,937
u_hold_queue0..3    9,628-9,691  1,405   5,333-5,389  1,409   811-817
u_d2d_port          11,652       2,013   11,652       2,013   1,370
u_ingress0..3       2,916-2,944  1,011   3,548        1,274   610
u_retire0..3        1,234        7       1,282        7       140
u_config            3,008        422     3,008        422     349
u_epoch_ctrl        1,960        239     1,960        239     258
clock muxes,        47           6       47           6       5
resets, top
==================  ===========  ======  ===========  ======  ==============

The switch holds a third of the flops (header and beat registers of every
input and egress). The message port keeps both FIFOs' storage in flops
(2 x 848). Each tracker's concentrator and row logic is the largest unit
of logic outside the switch.

3. Outline
==========

The bounding box was first set to 236 um from synth-1. Synth-2 replaced it
before any placement, since the hold queues and trackers had shrunk:

* cells and macros: 16,347 + 2,996 = 19,343 um2
* L area at 53%: 19,343 / 0.53 = 36,496 um2
* bounding box: the L is three quarters of it, so sqrt(36,496 / 0.75) = 220.6 um

The die is 221 um square with the northeast quarter of 110.5 um cut away,
and the core is inset by 2.16 um. Synth-3 (19,383 um2, 220.8 um) needs no
change. The floorplan check read 55.6% of the L's core after tap cells and
the floorplan's sizing pass.
