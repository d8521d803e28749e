==================================
Hand-off views (runs ho-1 to ho-5)
==================================

1. Source
=========

Run ho-2 built the hand-off views from the final database of run drt-16
(the detailed route of grt-15 after its ECO eco-7 and the final stage;
RTL of commit a773a47, flow of commit 73b4dc1), as ``make final`` left it
in ``build/flow``. Nothing in the views was edited by hand. Run ho-1 built
them from drt-12's database before, with the same scripts; its figures are
replaced here.

.. code-block:: sh

   make handoff
   make handoff-check
   make test-handoff-check

The sources, as ``build/handoff/work/source.md5`` records them:

.. code-block:: text

   4db4cde463db44b45322908d5b83c78d  build/flow/results/asap7/weft_rco/base/6_final.odb
   ed90406daf8071b8ab71e20ac0adb8cf  build/flow/results/asap7/weft_rco/base/6_final.gds
   b1c18d224c3ce5b32e7745d4b9eb06d4  build/flow/results/asap7/weft_rco/base/6_final.v

Run ho-3 built the views again from eco-8's final database (the same
swaps applied to the routed database with the router's patches, run record
"Router patches lost in the ECO stage"), through the same make targets with
``HANDOFF_ODB``, ``HANDOFF_GDS`` and ``HANDOFF_NETLIST`` set to the results
of ``build/flow2``:

.. code-block:: text

   06a5fc4a5ca73d01c1e9f7cfcf9b0e79  build/flow2/results/asap7/weft_rco/base/6_final.odb
   b2e0daf20a3c18ab746c492418e3fc86  build/flow2/results/asap7/weft_rco/base/6_final.gds
   b1c18d224c3ce5b32e7745d4b9eb06d4  build/flow2/results/asap7/weft_rco/base/6_final.v

Its netlist is the same file as ho-2's, and ``make handoff-check`` printed
the same thirteen PASS lines as for ho-2 (section 3), with the same slacks
and model differences. The GDS of ho-2 lacks the router's patches; that of
ho-3 is the one to hand over. The damaged-view test was not run again on
ho-3.

Run ho-4 built the views from the final database of drt-17 after ECO
eco-9 (RTL of commit a773a47, flow of commit 60198a0) with ``make
handoff`` in 17 minutes, beside sign-off run so-4, and ``make
handoff-check`` passed every line:

.. code-block:: text

   4dffc176aea088da44006c4de4ca6957  build/flow/results/asap7/weft_rco/base/6_final.odb
   a1f4fa000513005a0146b7e417552116  build/flow/results/asap7/weft_rco/base/6_final.gds
   16522c8daa7bc64026cfbf4f68182c56  build/flow/results/asap7/weft_rco/base/6_final.v
   PASS gds  top cell weft_rco 246.0 x 246.0 um, empty cells fakeregfile_128x64, fakeregfile_64x64 (12 placed), 3615 of 3615 port labels
   PASS lef  BLOCK 246.0 x 246.0 um, 3615 signal pins, obstruction boxes M1 2, M2 2, M3 1902, M4 1032, M5 1602, M6 777, M7 2, M8 2
   PASS netlist  linked: 166371 instances, 12 regfiles, 3615 of 3615 declared ports
   PASS sdc_func  clocks clk_core 1000.0 ps, clk_d2d 888.9 ps; worst slack max 0.21, worst slack min 7.17, tns max 0.00 against the source SDC's
   PASS sdc_shift  clocks scan_clk 10000.0 ps; worst slack max 6195.36, worst slack min 4.50, tns max 0.00 against the source SDC's
   PASS liberty_compare_ss  15 judged figures of 20 in the block and 20 in the model, largest difference -1.92 ps, tolerance 5 ps
   PASS liberty_compare_ff  15 judged figures of 20 in the block and 20 in the model, largest difference -1.53 ps, tolerance 5 ps

The three SPEF and three Liberty lines (not shown) passed as for ho-2.
The damaged-view test was not run on ho-4. ECO eco-11 of the current flow
(commit 49aba0a) has not been through the hand-off; its database differs
from eco-9's by threshold-voltage swaps only.

Run ho-5 built the views from the final database of drt-17 after ECO
eco-12 (flow of commit 66c43d9), which sign-off run so-5 judged, with
``make handoff`` in 19 minutes beside a flow run, and ``make
handoff-check`` passed every line. These are the views to hand over.

.. code-block:: text

   bb3fe30eafe75ba155f7dd63b9d7a132  build/flow/results/asap7/weft_rco/base/6_final.odb
   fdaec351a2afc8faa669abd3bb3462b7  build/flow/results/asap7/weft_rco/base/6_final.gds
   767720f906587e868ecc0ac2103e51ea  build/flow/results/asap7/weft_rco/base/6_final.v
   PASS gds  top cell weft_rco 246.0 x 246.0 um, empty cells fakeregfile_128x64, fakeregfile_64x64 (12 placed), 3615 of 3615 port labels
   PASS lef  BLOCK 246.0 x 246.0 um, 3615 signal pins, obstruction boxes M1 2, M2 2, M3 1902, M4 1032, M5 1602, M6 777, M7 2, M8 2
   PASS netlist  linked: 166371 instances, 12 regfiles, 3615 of 3615 declared ports
   PASS sdc_func  clocks clk_core 1000.0 ps, clk_d2d 888.9 ps; worst slack max 0.60, worst slack min 13.73, tns max 0.00 against the source SDC's
   PASS sdc_shift  clocks scan_clk 10000.0 ps; worst slack max 6195.22, worst slack min 4.37, tns max 0.00 against the source SDC's
   PASS liberty_compare_ss  15 judged figures of 20 in the block and 20 in the model, largest difference -1.91 ps, tolerance 5 ps
   PASS liberty_compare_ff  15 judged figures of 20 in the block and 20 in the model, largest difference -1.54 ps, tolerance 5 ps

The SPEF and Liberty lines passed as for ho-4. The damaged-view test was
not run on ho-5.

2. Views
========

Each view took the time in the table, on two threads a session, with
the sessions run one at a time (``make handoff`` without ``-j``) beside a
sign-off run; the build took 16 minutes. Peak memory is the resident size of
the session.

===========  ================================  =========  ======  ===========
View         File                              Size       Time    Peak memory
===========  ================================  =========  ======  ===========
GDS          ``weft_rco.gds``                  230 MB     0.3 s   copy
LEF          ``weft_rco.lef``                  0.8 MB     17 s    1.4 GB
netlist      ``weft_rco.v``                    30 MB      0.0 s   copy
SPEF         ``weft_rco_{ss,tt,ff}.spef``      313 MB     70 s    0.9 GB
SDC func     ``weft_rco_func.sdc``             1.7 MB     172 s   3.2 GB
SDC shift    ``weft_rco_shift.sdc``            1.6 MB     148 s   3.2 GB
Liberty SS   ``weft_rco_ss.lib``               2.9 MB     173 s   2.6 GB
Liberty TT   ``weft_rco_tt.lib``               2.9 MB     190 s   2.6 GB
Liberty FF   ``weft_rco_ff.lib``               2.9 MB     184 s   2.6 GB
===========  ================================  =========  ======  ===========

One extraction gave the three SPEF files, since the kit's RCX rules hold
one process corner:

.. code-block:: text

   [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
   [INFO RCX-0045] Extract 168117 nets, 1750822 rsegs, 1750822 caps, 2695221 ccs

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
SS are ``u_ingress3/g_beat[0].stored[199]$_DFF_P_/CLK`` for ``clk_core``
(6,948 port delays) and
``u_d2d_port/u_rx_write/entry[1].entry_data[31]$_DFF_P_/CLK`` for
``clk_d2d`` (268) in func mode, and ``u_tracker1/ack_hold[0]$_SDFF_PN1_/CLK``
for ``scan_clk`` in shift mode (7,224).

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
   PASS lef  BLOCK 246.0 x 246.0 um, 3615 signal pins, obstruction boxes M1 2, M2 2, M3 1902, M4 1032, M5 1602, M6 777, M7 2, M8 2
   PASS netlist  linked: 166669 instances, 12 regfiles, 3615 of 3615 declared ports
   PASS spef_ss  1163 drivers without parasitics, 0 of them with a load, 0 partly annotated
   PASS liberty_ss  cell weft_rco with 3615 of 3615 netlist ports
   PASS spef_tt  1163 drivers without parasitics, 0 of them with a load, 0 partly annotated
   PASS liberty_tt  cell weft_rco with 3615 of 3615 netlist ports
   PASS spef_ff  1163 drivers without parasitics, 0 of them with a load, 0 partly annotated
   PASS liberty_ff  cell weft_rco with 3615 of 3615 netlist ports
   PASS sdc_func  clocks clk_core 1000.0 ps, clk_d2d 888.9 ps; worst slack max -48.55, worst slack min 4.00, tns max -870.83 against the source SDC's worst slack max -48.55, worst slack min 4.00, tns max -870.83; 0 helper lines
   PASS sdc_shift  clocks scan_clk 10000.0 ps; worst slack max 6181.22, worst slack min 21.97, tns max 0.00 against the source SDC's worst slack max 6181.22, worst slack min 21.97, tns max 0.00; 0 helper lines
   PASS liberty_compare_ss  15 judged figures of 20 in the block and 20 in the model, largest difference -1.99 ps, tolerance 5 ps
   PASS liberty_compare_ff  15 judged figures of 20 in the block and 20 in the model, largest difference -2.08 ps, tolerance 5 ps

The 1,163 drivers without parasitics have no load, which the check traces
for each of them. The slacks above are those of drt-16 at SS under the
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
``seg0_out_beat_ready``  setup   892.21     892.21     0.00      932.74     932.74     0.00
``seg0_out_beat_ready``  hold    -136.45    -136.45    0.00      -124.52    -124.52    0.00
``seg2_in_hdr_valid``    setup   891.23     891.23     0.00      991.54     991.54     0.00
``seg2_in_hdr_valid``    hold    -39.92     -39.92     0.00      -69.55     -69.55     0.00
``seg3_ack_valid``       setup   1046.47    1046.47    0.00      1081.10    1081.10    0.00
``seg3_ack_valid``       hold    -94.55     -94.55     0.00      -108.48    -108.48    0.00
``d2d_rx_valid``         setup   902.44     902.44     0.00      923.01     923.01     0.00
``d2d_rx_valid``         hold    -52.50     -52.50     0.00      -54.81     -54.81     0.00
``d2d_tx_ready``         setup   711.41     711.41     0.00      807.76     807.76     0.00
``d2d_tx_ready``         hold    -129.16    -129.16    0.00      -87.61     -87.61     0.00
``seg1_in_hdr_ready``    late    493.51     492.02     -1.49     311.15     309.93     -1.22
``seg1_in_hdr_ready``    early   456.25     482.53     26.28     295.80     309.63     13.83
``seg0_out_hdr_valid``   late    532.47     530.48     -1.99     324.31     322.23     -2.08
``seg0_out_hdr_valid``   early   499.91     525.66     25.75     309.75     320.95     11.20
``seg3_cpl_rel_valid``   late    438.13     437.01     -1.12     271.40     270.56     -0.84
``seg3_cpl_rel_valid``   early   409.96     432.65     22.69     259.37     269.79     10.42
``d2d_tx_valid``         late    471.78     470.93     -0.85     252.19     251.42     -0.77
``d2d_tx_valid``         early   437.84     456.73     18.89     237.52     245.75     8.23
``d2d_rx_ready``         late    457.48     457.14     -0.34     241.23     240.88     -0.35
``d2d_rx_ready``         early   409.75     427.89     18.14     226.10     234.54     8.44
=======================  ======  =========  =========  ========  =========  =========  ========

The setup and hold figures of the inputs agree exactly, and the late
clock-to-output within 2.1 ps. The early clock-to-output is not judged,
because the model has one clock-to-output table per output, which is the
late path. It is later than the block's own early path by up to 26.3 ps at
SS and 13.8 ps at FF, so a hold check at the receiving end with the fast
model is optimistic by up to 13.8 ps on these ports.

The models hold no derate. In ho-1 (drt-12), the block with the func SDC's
5% derates on cells and nets gave a setup slack of 809.88 ps on
``seg0_out_beat_ready`` at SS and a late clock-to-output of 500.63 ps on
``seg1_in_hdr_ready``, against 837.30 and 474.93 ps in the model, although
the model was written with those derates in its SDC. The derated block was
not timed again in ho-2.

5. Damaged views
================

``make test-handoff-check`` copies one view at a time with a fault,
beside links to the other views, and runs the checks that read it. Every
check failed on its damaged view (eleven cases), and the test took 277 s
in ho-2 (392 s in ho-1). The damaged
copies take 904 MB in ``build/handoff_damaged/`` (ho-2). The table gives each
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
