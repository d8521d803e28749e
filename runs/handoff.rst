======================================
Hand-off views of drt-12 (run ho-1)
======================================

1. Source
=========

Run ho-1 built the hand-off views from the final database of run drt-12
(the detailed route of grt-13, after its ECO and final stages), as kept in
the cache folder of that run. Nothing in the views was edited by hand.

.. code-block:: sh

   D=/var/cache/weft-rco/keep-drt-12
   make -j2 handoff HANDOFF_ODB=$D/final.odb HANDOFF_GDS=$D/final.gds HANDOFF_NETLIST=$D/6_final.v
   make handoff-check
   make test-handoff-check

The sources, as ``build/handoff/work/source.md5`` records them:

.. code-block:: text

   5901517f2ce9ccb5bdef7ae532fdd45c  final.odb
   d7c397c38ecc2cfd962157e7b83817fd  final.gds
   36d371061bef71518b24eaeb7cb524b9  6_final.v

2. Views
========

Each view took the time in the table, on two threads a session, in the
last build, which ran its sessions one at a time. With two at a time
(``make -j2``) the whole build takes about 15 minutes. Peak memory is the
resident size of the session.

===========  ================================  =========  ======  ===========
View         File                              Size       Time    Peak memory
===========  ================================  =========  ======  ===========
GDS          ``weft_rco.gds``                  238 MB     0.4 s   copy
LEF          ``weft_rco.lef``                  0.8 MB     16 s    1.1 GB
netlist      ``weft_rco.v``                    28 MB      0.0 s   copy
SPEF         ``weft_rco_{ss,tt,ff}.spef``      292 MB     97 s    0.8 GB
SDC func     ``weft_rco_func.sdc``             1.8 MB     212 s   2.9 GB
SDC shift    ``weft_rco_shift.sdc``            1.6 MB     222 s   2.9 GB
Liberty SS   ``weft_rco_ss.lib``               3.0 MB     276 s   2.3 GB
Liberty TT   ``weft_rco_tt.lib``               3.0 MB     281 s   2.3 GB
Liberty FF   ``weft_rco_ff.lib``               3.0 MB     257 s   2.3 GB
===========  ================================  =========  ======  ===========

One extraction gave the three SPEF files, since the kit's RCX rules hold
one process corner:

.. code-block:: text

   [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
   [INFO RCX-0045] Extract 149785 nets, 1580192 rsegs, 1580192 caps, 2376453 ccs

The SPEF keeps the divider ``/`` that OpenROAD writes, with the flat names
as they are. OpenSTA with the netlist and OpenROAD with the database both
annotate every loaded net from it. In trial sessions of ho-1 on the
database of drt-11, the same SPEF with its divider changed to ``|`` and read
with that divider set in OpenROAD left 3,756 drivers unannotated and 212
in part, most of them clock buffers named after hierarchical nets, against
the 1,392 drivers without a load that the ``/`` file leaves.

``write_abstract_lef`` gives a square macro whose obstructions cover the
whole die on every layer from the implants to Pad, the notch included.
``flow/handoff_lef.py`` replaces them by the L on M1 to M8, with a window
of one track pitch on either side of each signal pin along its edge, on
the pin's layer, and leaves M9 to the supply pins. The window stops at the
pin's inner end, so the block's own wire beyond the pin stays obstructed. M8
is obstructed too, because the block's supply mesh uses it, although no
signal of the block does.

``write_sdc`` keeps every constraint of the project's SDC, with the port
budgets' reference registers resolved to pins and the wildcard pin lists of
the exceptions expanded. It drops the comments. It writes the 5% derates
as one line without a delay type (``set_timing_derate -early 0.9500``),
which OpenSTA reads back with the same slacks. The reference registers at
SS are ``u_switch/g_input[1].g_read[3].stored[36]$_DFF_P_/CLK`` for
``clk_core`` and ``u_d2d_port/u_rx_write/entry[11].entry_data[48]$_DFF_P_/CLK``
for ``clk_d2d`` in func mode, and ``u_ingress3/port_hdr[102]$_DFF_P_/CLK``
for ``scan_clk`` in shift mode.

3. Read-back
============

``make handoff-check`` reads every view in its consumer and passed on all
of them. It takes 4 to 5 minutes with three sessions at a time, each of
2.2 GB at most.

==============  ========================  =============================================
Check           Consumer                  What must hold
==============  ========================  =============================================
gds             KLayout                   one top cell of the die's size, the regfiles
                                          the only empty cells (12 placed), a label for
                                          every port, nothing in the notch
lef             OpenROAD ``read_lef``     a BLOCK of the die's size, every netlist port
                                          a pin on its planned edge and layer, VDD and
                                          VSS on M9, M1 to M8 obstructed over the L,
                                          nothing over a pin or in the notch
netlist         OpenSTA                   links, 12 regfiles, every declared port
spef            OpenSTA with the netlist  every driver with a load annotated
sdc             OpenSTA with the netlist  no helper procedure, and worst setup and hold
                and the SS SPEF           slack and setup TNS exactly those of the
                                          project's SDC on the database
liberty         OpenSTA                   cell weft_rco with every netlist port
==============  ========================  =============================================

Any warning or error that does not name a file of the kit fails the view,
and so does a missing result line or a non-zero exit.

.. code-block:: text

   PASS gds  top cell weft_rco 246.0 x 246.0 um, empty cells fakeregfile_128x64, fakeregfile_64x64 (12 placed), 3615 of 3615 port labels
   PASS lef  BLOCK 246.0 x 246.0 um, 3615 signal pins, obstruction boxes M1 2, M2 2, M3 2246, M4 1028, M5 1294, M6 781, M7 2, M8 2
   PASS netlist  linked: 148566 instances, 12 regfiles, 3615 of 3615 declared ports
   PASS spef_ss  1392 drivers without parasitics, 0 of them with a load, 0 partly annotated
   PASS liberty_ss  cell weft_rco with 3615 of 3615 netlist ports
   PASS spef_tt  1392 drivers without parasitics, 0 of them with a load, 0 partly annotated
   PASS liberty_tt  cell weft_rco with 3615 of 3615 netlist ports
   PASS spef_ff  1392 drivers without parasitics, 0 of them with a load, 0 partly annotated
   PASS liberty_ff  cell weft_rco with 3615 of 3615 netlist ports
   PASS sdc_func  clocks clk_core 1000.0 ps, clk_d2d 888.9 ps; worst slack max -25.36, worst slack min -0.56, tns max -145.64 against the source SDC's worst slack max -25.36, worst slack min -0.56, tns max -145.64; 0 helper lines
   PASS sdc_shift  clocks scan_clk 10000.0 ps; worst slack max 6164.91, worst slack min -8.11, tns max 0.00 against the source SDC's worst slack max 6164.91, worst slack min -8.11, tns max 0.00; 0 helper lines
   PASS liberty_compare_ss  15 judged figures of 20 in the block and 20 in the model, largest difference -2.77 ps, tolerance 5 ps
   PASS liberty_compare_ff  15 judged figures of 20 in the block and 20 in the model, largest difference -3.67 ps, tolerance 5 ps

The 1,392 drivers without parasitics have no load, which the check traces
for each of them. The slacks above are those of drt-12 at SS under the
project's SDC, from the hand-off sessions and not from sign-off.

4. Timing model against the block
=================================

Each model was timed in OpenSTA against the block's netlist and SPEF at the
same corner, with the same boundary on both: ideal clocks at the clock
ports, propagated inside, no input slew, 4 fF on each output, func mode
and no derate or uncertainty. The inputs are compared on the slack of their
setup and hold check with a zero input delay, the outputs on their
clock-to-output. The tolerance is 5 ps on every judged figure. The table
gives the figures at SS and FF (model minus block in the last columns).

=======================  ======  =========  =========  ========  =========  =========  ========
Port                     Figure  Block SS   Model SS   Diff SS   Block FF   Model FF   Diff FF
=======================  ======  =========  =========  ========  =========  =========  ========
``seg0_out_beat_ready``  setup   837.30     837.30     0.00      981.69     981.69     0.00
``seg0_out_beat_ready``  hold    -146.54    -146.54    0.00      -120.98    -120.98    0.00
``seg2_in_hdr_valid``    setup   993.31     993.31     0.00      1040.48    1040.48    0.00
``seg2_in_hdr_valid``    hold    -164.76    -164.76    0.00      -131.72    -131.72    0.00
``seg3_ack_valid``       setup   1096.40    1096.40    0.00      1104.82    1104.82    0.00
``seg3_ack_valid``       hold    -139.58    -139.58    0.00      -131.78    -131.78    0.00
``d2d_rx_valid``         setup   927.64     927.64     0.00      934.78     934.78     0.00
``d2d_rx_valid``         hold    -82.92     -82.92     0.00      -66.68     -66.68     0.00
``d2d_tx_ready``         setup   776.87     776.87     0.00      833.02     833.02     0.00
``d2d_tx_ready``         hold    -85.44     -85.44     0.00      -65.88     -65.88     0.00
``seg1_in_hdr_ready``    late    476.79     474.93     -1.86     307.70     306.26     -1.44
``seg1_in_hdr_ready``    early   434.47     464.90     30.43     287.22     306.11     18.89
``seg0_out_hdr_valid``   late    583.13     580.36     -2.77     348.55     344.88     -3.67
``seg0_out_hdr_valid``   early   539.34     570.66     31.32     329.25     342.96     13.71
``seg3_cpl_rel_valid``   late    420.10     419.81     -0.29     262.77     262.51     -0.26
``seg3_cpl_rel_valid``   early   394.64     418.58     23.94     250.85     262.47     11.62
``d2d_tx_valid``         late    427.50     427.23     -0.27     258.40     258.13     -0.27
``d2d_tx_valid``         early   409.86     426.14     16.28     243.77     251.30     7.53
``d2d_rx_ready``         late    376.42     376.15     -0.27     206.23     205.98     -0.25
``d2d_rx_ready``         early   356.51     370.57     14.06     199.15     205.67     6.52
=======================  ======  =========  =========  ========  =========  =========  ========

The setup and hold figures of the inputs agree exactly, and the late
clock-to-output within 3.7 ps. The early clock-to-output is not judged,
because the model has one clock-to-output table per output, which is the
late path. It is later than the block's own early path by up to 31.3 ps at
SS and 18.9 ps at FF, so a hold check at the receiving end with the fast
model is optimistic by up to 18.9 ps on these ports.

The models hold no derate. The block with the func SDC's 5% derates on
cells and nets gives a setup slack of 809.88 ps on ``seg0_out_beat_ready``
at SS and a late clock-to-output of 500.63 ps on ``seg1_in_hdr_ready``,
against 837.30 and 474.93 ps in the model, although the model was written
with those derates in its SDC.

5. Damaged views
================

``make test-handoff-check`` copies one view at a time with a fault,
beside links to the other views, and runs the checks that read it. Every
check failed on its damaged view, and the test took 392 s. The damaged
copies take 832 MB in ``build/handoff_damaged/``. The table gives each
case and its damage.

===================  ================================================  ====================
Case                 Damage                                            Check that failed
===================  ================================================  ====================
gds_truncated        GDS cut after 100 MB                              gds
lef_square           the abstract as ``write_abstract_lef`` gives it   lef
netlist_port         declaration of ``clk_d2d`` removed                netlist
spef_net             the first net's parasitics removed                spef_ss
spef_truncated       SPEF cut after 150 MB                             spef_tt
spef_garbage         a line that is no SPEF in the header              spef_ff
sdc_pin              a reference pin that the netlist lacks            sdc_func
sdc_case             case analysis removed                             sdc_shift
liberty_truncated    Liberty cut after 200 kB                          liberty_ss
liberty_pin          pin ``clk_d2d`` removed                           liberty_tt
liberty_slow_fast    the SS model renamed as the FF model              liberty_compare_ff
===================  ================================================  ====================

The check printed these lines on the damaged views:

.. code-block:: text

   gds_truncated: FAIL gds  no result, exit 1: RuntimeError: Unexpected end-of-file (position=100000000, record number=10610863, cell=weft_rco), in file: /work/wt-handoff/build/handoff_damaged/gds_truncated/weft_rco.gds in Layout.read
   lef_square: FAIL lef  BLOCK 246.0 x 246.0 um, 3615 signal pins, obstruction boxes M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1, M8 1; 20 problems: M1 obstruction 0.0 0.0 246.0 246.0 in the notch; M2 obstruction 0.0 0.0 246.0 246.0 in the notch; M3 obstruction 0.0 0.0 246.0 246.0 in the notch; M3 obstructions over 1122 pins; M4 obstruction 0.0 0.0 246.0 246.0 in the notch
   netlist_port: FAIL netlist  unread or doubtful input: Warning 166: /work/wt-handoff/build/handoff_damaged/netlist_port/weft_rco.v line 1, module weft_rco missing declaration for port clk_d2d.
   spef_net: FAIL spef_ss  1393 drivers without parasitics, 1 of them with a load, 0 partly annotated, for example {u_hold_queue0\/u_half_a\/u_macro_29/H}
   spef_truncated: FAIL spef_tt  no result, exit 1: Error: 1670 /work/wt-handoff/build/handoff_damaged/spef_truncated/weft_rco_tt.spef line 5095877, syntax error
   spef_garbage: FAIL spef_ff  no result, exit 1: Error: 1670 /work/wt-handoff/build/handoff_damaged/spef_garbage/weft_rco_ff.spef line 21, syntax error
   sdc_pin: FAIL sdc_func  no result, exit 1: Error 130: weft_rco_func.sdc line 16, pin  not found.
   sdc_case: FAIL sdc_shift  clocks scan_clk 10000.0 ps; worst slack max 1071.16, worst slack min -4574.34, tns max 0.00 against the source SDC's worst slack max 6164.91, worst slack min -8.11, tns max 0.00; 0 helper lines
   liberty_truncated: FAIL liberty_ss  no result, exit 1: Error: 164 /work/wt-handoff/build/handoff_damaged/liberty_truncated/weft_rco_ss.lib line 6171, syntax error
   liberty_pin: FAIL liberty_tt  unread or doubtful input: Warning 1294: /work/wt-handoff/build/handoff_damaged/liberty_pin/weft_rco_tt.lib line 404, port clk_d2d not found.
   liberty_slow_fast: FAIL liberty_compare_ff  15 judged figures of 20 in the block and 20 in the model, largest difference +231.81 ps, tolerance 5 ps

6. Not checked
==============

The following is not checked by the read-back:

* No router has connected to the abstract's pins, and the abstract is not
  compared with the layout's own shapes beyond the pins and the notch.
* The GDS has had no DRC or LVS here (sign-off's checks). It holds one box
  over the notch on layer 31/0, which the kit's layer map does not name,
  besides the die area box on 235/0.
* The SDC is compared at SS only. Its reference registers are the ones
  nearest the mean arrival at SS, and sign-off's sessions at TT and FF
  choose their own, so the budgets at those corners can differ from
  sign-off's by the spread of the registers' latencies.
* The TT model is read but not compared, and shift mode has no model. The
  model's setup and hold values are scalars for the zero input slew it was
  written with.
* Timing through the regfiles rests on their typical-only view with a 10%
  derate, so every figure of the SPEF-based timing, the SDC's reference
  arrivals and the models that passes through them is an estimate.
