Oviedo-TSB integration notes
============================

Oviedo-TSB is a hard block of the Roman-pot trigger chip. It takes the hits of four pixel planes on its
west edge and sends track stubs on its east edge, with an AHB-Lite slave, the clocks and scan on its south
edge. It is closed flat in IHP SG13G2 as one level, ``oviedo_tsb``, with 16 SRAM macros, and runs its core at
140.28 MHz. Run r16 is the signed-off base revision (``SIGNOFF PASS``, run record *SRAM input
diodes*): run r15's layout (run record *Bus reset mend laid out*) with a diode beside each SRAM input
that no tie cell drives alone. The hand-off views were made again from r16 (``make handoff-base``,
whose view check passed); the figures below that name r15 were read on r15's views and were not read
again on r16. What the ports and registers do is in *Oviedo-TSB interface*, and how the block is built is
in *Oviedo-TSB plan*.

Every figure below names the run that made it. Figures marked "views" were read from the hand-off views
that ``make handoff`` wrote from r15's post-route database, unless they name r14, whose views they were
read on and not read again.

Outline and layers
------------------

The block is a rectangle of 3,569.76 x 2,388.96 um (8.528 mm2), with its origin at the lower left corner
(r15). The core inside it is 3,549.60 x 2,366.28 um. The outline is the same in both revisions.

Signals use Metal1 to Metal5, the supply grid Metal5 and TopMetal1, and the block has no TopMetal2 shape
(our TopMetal2 check, r15). TopMetal2 belongs to the chip top. The LEF abstract obstructs Metal1 to
TopMetal1 from y = 0 to 2,378.25 um over the whole width, so the top may route over the block on TopMetal2
only. The strip of 10.71 um along the north edge holds no shape of the block on those layers and is left free
(views, r15).

Pins
----

Every signal pin is a 0.2 x 1.0 um shape that touches the die edge, on Metal3 on the west and east edges
and on Metal2 on the south edge. No pin stands on the north edge. Within each group the bits run upwards
(west and east) or to the right (south) from bit 0. The file ``oviedo_tsb.pins`` lists every pin shape with
its edge, its position along that edge, its layer and its centre. The positions are those of r15 and are
frozen for the ECO revision.

======== ========================== ===== ========================= ===================================
Edge     Ports                      Pins  Position along edge (um)  Order
======== ========================== ===== ========================= ===================================
west     ``hit0_*``, ``hit1_*``     52    141.96 to 317.10          valid, data[0] to data[23], ready of
                                                                    plane 0, then the same of plane 1
west     ``hit2_*``, ``hit3_*``     52    2,069.76 to 2,244.90      planes 2 and 3 in the same order
east     ``stub_*``                 34    1,126.44 to 1,262.52      ``stub_valid``, ``stub_data``,
                                                                    ``stub_ready``
south    scan and test inputs       10    1,090.08 to 1,179.84      ``scan_in[7:0]``, ``scan_en``,
                                                                    ``test_mode``
south    AHB-Lite                   88    1,207.68 to 1,721.76      ``hresetn``, ``hclk``, ``hsel``,
                                                                    ``haddr``, ``htrans``, ``hwrite``,
                                                                    ``hsize``, ``hwdata``, ``hready``,
                                                                    ``hreadyout``, ``hresp``, ``hrdata``
south    core clock and reset       2     1,785.12 and 1,794.72     ``clk_core`` at the middle of the
                                                                    edge, then ``rst_core_n``
south    scan outputs               8     1,829.76 to 1,899.84      ``scan_out[7:0]``
======== ========================== ===== ========================= ===================================

The hit pins sit at the mouths of the channels between the cluster lists, so the receiver that abuts the
west edge should bring each plane's stream straight in at that height. The stub pins face the link
serializer across the die. Each of the 156 inputs that the block reads drives exactly one cell inside it, an
input buffer or (on ``stub_ready``) a hold delay cell. The 11 inputs that the specification leaves unused
(bit 0 of each hit word, ``htrans[0]`` and ``hwdata[31:26]``) connect to nothing inside (r15 netlist).

Supply
------

``VDD`` and ``VSS`` are the TopMetal1 vertical straps of the block's grid, 2.2 um wide, from y = 11.12 to
2,377.84 um. ``VSS`` has 53 straps from x = 23.68 um and ``VDD`` 47 from x = 61.48 um, each rail on a pitch of
75.6 um (r15, centres in the pin order). The top joins them from TopMetal2 by a macro grid that only adds
TopVia2 connections (``add_pdn_connect``) where its own straps cross ours. Because the block's drop was
measured with every strap held at its rail, the top should cross every strap. The SRAMs inside sit on the
block's Metal5 straps and need nothing from the top. The TopMetal2 straps above the block are the top's own
to check against the kit's TM2.bR spacing rule.

Static IR drop
~~~~~~~~~~~~~~

The specification's limit is 2% per rail for the chip, and the drops of the levels add. The block's share
is its own drop, which sign-off measured at 0.13% on ``VSS`` (1.58 mV) and 0.18% on ``VDD`` (2.18 mV) on r15,
static, on the workload's 227.6 mW at the typical corner, with ideal supplies on the TopMetal1 pin shapes.
That leaves 1.87% on ``VSS`` and 1.82% on ``VDD`` for the top's grid down to those straps. For the ECO
revision the block's share is the drop that the ir check of the ECO revision's sign-off reports.

Clocks
------

``clk_core`` (7.13 ns) enters at the middle of the south edge and a trunk takes it to the die centre, where
the tree fans out over every register and SRAM clock pin. ``hclk`` (25 ns) enters among the AHB-Lite pins
and clocks only the 82 registers of the bus side. The two clocks are asynchronous inside the block, and
the top needs no relation between them.

The receiver and the serializer balance their port registers against the block's insertion delay and skew.
Our clock-tree check, over every register and SRAM clock pin from the clock port, read these on r15:

=========== ================= =============== ============= =============
Corner      ``clk_core``      ``clk_core``    ``hclk``      ``hclk``
            insertion (ns)    skew (ns)       insertion     skew
=========== ================= =============== ============= =============
slow        2.590             0.445           0.751         0.159
typical     1.728             0.304           0.495         0.110
fast        1.239             0.235           0.344         0.083
=========== ================= =============== ============= =============

The specification allows at most 3.0 ns of insertion and 0.6 ns of skew. The registers behind the ports
are much closer together than the whole tree. Sign-off read the mean clock arrival at the registers and the
spread of the port registers about it on r15:

=========== ==================== ===================== ================ =================
Corner      ``clk_core`` mean    port registers        ``hclk`` mean    port registers
            arrival (ns)         within (ns)           arrival (ns)     within (ns)
=========== ==================== ===================== ================ =================
slow        2.207                0.107 (347 registers) 0.619            0.113 (72)
typical     1.424                0.079                 0.393            0.072
fast        0.985                0.055                 0.262            0.050
=========== ==================== ===================== ================ =================

For the ECO revision, whose clock tree is frozen, the figures of both tables are those that our clock-tree
check and the clock check of its sign-off read on the ECO database.

Port budgets
------------

Every budget is counted from the clock edge at the register nearest the block's mean clock arrival, not
from the clock port, so it follows the tree at every corner. In the hand-off SDC each budget names that
register's clock pin (``-reference_pin``). A neighbour that launches or captures with its own clock aligned
to the block's mean arrival gets exactly the budget below.

========================================== ======= ============ ============== ==============
Ports                                      Edge    Clock        Input delay    Output delay
                                                                max / min (ns) max / min (ns)
========================================== ======= ============ ============== ==============
``hitN_valid``, ``hitN_data``              west    ``clk_core`` 2.5 / 0.0
``hitN_ready``                             west    ``clk_core``                2.5 / 0.0
``stub_ready``                             east    ``clk_core`` 3.6 / 0.0
``stub_valid``, ``stub_data``              east    ``clk_core``                3.6 / 0.0
AHB-Lite inputs                            south   ``hclk``     10.0 / 0.0
``hreadyout``, ``hresp``, ``hrdata``       south   ``hclk``                    10.0 / 0.0
``scan_in``, ``scan_en``, ``test_mode``    south   ``hclk``     10.0 / 0.0
``scan_out``                               south   ``hclk``                    10.0 / 0.0
========================================== ======= ============ ============== ==============

These hold in the functional mode (``func``), in which ``scan_en`` and ``test_mode`` are held at 0. The block
assumes an ``sg13g2_buf_4`` driving every input and a load of 10 fF on every port, 20 fF on the stub ports.
The minimum delays of 0.0 ns mean that the neighbour must hold each input until the block's mean clock
arrival, and that the block holds each output until then too. On r15 sign-off read the worst output
setup slack at the slow corner as 1.663 ns (``hit2_ready``) and the worst output hold slack at the fast
corner as 0.145 ns (``hrdata[2]``).

In the scan shift mode (``shift``) both clocks run at 20 MHz (50 ns), and every port has 10 ns in and out.
The hit and stub ports and ``scan_in[6:0]``, ``scan_out[6:0]`` are timed on ``clk_core``, the AHB-Lite ports,
``scan_in[7]``, ``scan_out[7]``, ``scan_en`` and ``test_mode`` on ``hclk``.

Resets
------

``rst_core_n`` and ``hresetn`` are active low. Each is asserted asynchronously and released through a
two-stage synchronizer of its own domain, so the top may drive them from any clock or none. ``hresetn`` also
clears the slave's two address-phase flops directly, which keeps ``hreadyout`` high through the bus reset.
They take 0 at the release because the master drives IDLE until it leaves reset itself. Each must be
held low for at least 16 ``hclk`` cycles (400 ns) with both clocks running. *Oviedo-TSB interface*,
section *Resets*, says what a reset of one domain alone does.

The constraints give the resets no input delay. They bound the way from each reset port to the reset pins
at 7.13 ns and check no hold there. On r15 sign-off read a recovery slack of 2.69 ns at the slow corner and
a removal slack of 0.319 ns at the fast corner. After ``rst_core_n`` is released the block clears its bank
memories for 256 core cycles, and every ``hitN_ready`` stays low until that is done.

Scan and test modes
-------------------

Scan uses muxed scan flops in eight chains. No chain mixes clocks. The flow's chain report of r15 lists:

====== ============ ============ =========================
Chain  Clock        Registers    Ports
====== ============ ============ =========================
0 to 5 ``clk_core`` 3,504 each   ``scan_in[N]`` to ``scan_out[N]``
6      ``clk_core`` 3,501        ``scan_in[6]`` to ``scan_out[6]``
7      ``hclk``     82           ``scan_in[7]`` to ``scan_out[7]``
====== ============ ============ =========================

======== ============= ============== ======================================================
Mode     ``scan_en``   ``test_mode``  Conditions
======== ============= ============== ======================================================
func     0             0              both clocks at their functional rates
shift    1             1              both clocks at 20 MHz, ``rst_core_n`` and ``hresetn`` held
                                      high, clock gates forced open, reset synchronizers
                                      bypassed
======== ============= ============== ======================================================

``scan_out`` reads 0 while ``scan_en`` is 0. Scan leaves every register and memory in an unknown state, so
leaving test mode takes a reset of both domains. Our scan shift simulation passed through every chain on
r15. Only these two modes are constrained, so a capture at speed has no constraints of its own. In the ECO
revision the new register joins one of the ``clk_core`` chains, and the chain report of the ECO run gives
the lengths.

Revisions
---------

The block ships in two revisions with the same ports, pins, outline and clock tree. The base revision is
r16. The ECO revision adds ``CONTROL.FOUR_PLANES`` (bit 0 at address 0x004), which is cleared by
``rst_core_n``. While the bit is 0 the ECO revision sends exactly the stubs of the base revision. While it is
1 a bin fires only when its mask first holds all four planes (*Oviedo-TSB interface*, section *Four-plane
rule*). In the base revision the bit reads 0 and ignores writes, and both revisions read the same ``ID``
(0x5453_4201), so software tells them apart by writing 1 to the bit and reading it back.

The ECO revision is made from the base's routed database (r16's for its latest run, f14) in the flow variant ``eco``, and it is signed off again
against the same limits with its own sign-off configuration, which freezes the ports, pins, pin order,
outline and clock tree. The slack, recovery and removal figures in these notes are r15's, and the ECO
revision's are those that its own sign-off run records.

The ECO revision is not signed off yet. Its latest run, f14 on r16, misses setup at the slow corner by
0.065 ns at two stub FIFO clock-gate enables of bank 7 (run record *Four-plane ECO on the signed-off
layout*); f12 on r15 missed by 0.059 ns. Its views are for trial assembly only until a signed-off ECO run replaces them.

Views
-----

``make handoff`` writes one folder a revision, ``build/handoff/base`` and ``build/handoff/eco``
(``make handoff-base`` or ``make handoff-eco`` builds one). A revision whose database is missing fails.

============== ============================================================
Revision       Database
============== ============================================================
base           ``build/flow/results/ihp-sg13g2/oviedo_tsb/postroute/6_final.odb``, r16
ECO            ``build/flow/results/ihp-sg13g2/oviedo_tsb/eco/6_final.odb``, f14
============== ============================================================

Each folder holds the same files:

=============================== =============================================================
File                            Contents
=============================== =============================================================
``oviedo_tsb.gds``              the layout, SRAMs included (the flow's final GDS)
``oviedo_tsb.v``                the final netlist, without supply ports
``oviedo_tsb.lef``              the abstract, macro ``oviedo_tsb``, class BLOCK
``oviedo_tsb.pins``             the pin order
``oviedo_tsb_CORNER.lib``       timing model at the corner, library ``oviedo_tsb_CORNER``
``oviedo_tsb_CORNER.spef``      parasitics at the corner
``oviedo_tsb.func.sdc``         constraints of the functional mode
``oviedo_tsb.shift.sdc``        constraints of the scan shift mode
=============================== =============================================================

The GDS has the top cell ``oviedo_tsb`` and holds the kit's standard cells and SRAMs under their own names,
and 16 via cells that the flow named after their layers and sizes (for example
``VIA_via4_5_2200_440_1_5_410_410``). Another block or a top made by the same flow can hold via cells of
the same names, so a merge must keep such cells apart or check that they are equal (views, r15).

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, as in sign-off. The SRAMs'
fast view is characterized at -55 C where the cells' is at -40 C, so fast figures through an SRAM are
estimates.

Timing models. Each Liberty file is written in an OpenROAD session with that corner alone, since with
several corners loaded the fast model gets the slow clock-to-output and would hide hold misses at the top.
The models are of the functional mode, from its SDC without ``set_driving_cell``, so the top's own drivers
count once. Their arcs start at the clock ports and include the block's tree, so a hit data input, for
example, must be held 0.30 to 0.74 ns past the ``clk_core`` edge at the port at the fast corner, and 0.35
to 1.64 ns at the slow one (views, r15). The model writer leaves the OCV derate and the clock uncertainty
out of the arcs (on a small netlist neither changed the model), so the top applies its own. Each arc has
one table, for early and late paths alike. ``VDD`` and ``VSS`` are ``pg_pin`` groups at the corner's
voltage. The models have no power data, and no model of the shift mode is written. Clock-to-output at a
load of 1 fF, rise and fall, the first entry of each table (views, r15):

================ ============ =============== =============== ===============
Outputs          Clock        slow (ns)       typical (ns)    fast (ns)
================ ============ =============== =============== ===============
``hitN_ready``   ``clk_core`` 4.354 to 4.697  2.714 to 2.922  1.803 to 1.927
``stub_valid``   ``clk_core`` 2.671 to 2.713  1.719 to 1.751  1.194 to 1.209
``stub_data``    ``clk_core`` 2.499 to 2.717  1.617 to 1.753  1.130 to 1.211
``hreadyout``    ``hclk``     1.381 to 1.566  0.861 to 0.966  0.567 to 0.622
``hresp``        ``hclk``     1.298 to 1.316  0.807 to 0.823  0.533 to 0.536
``hrdata``       ``hclk``     0.853 to 1.094  0.543 to 0.692  0.373 to 0.459
================ ============ =============== =============== ===============

The scan outputs have no arc, because the functional mode holds them at 0. For ``stub_valid``,
``hreadyout`` and ``hit0_ready`` at the slow and fast corners we compared the models with the block's own
timing of the same paths at 1 fF without derate. The models read 0.002 to 0.021 ns less, the most on
``hreadyout`` at the slow corner (1.531 against 1.551 ns), so a top that times against the models should
keep that much setup margin at those ports (views, r14). For the ECO revision these figures are read from the
Liberty files in ``build/handoff/eco``.

Parasitics. The SPEF files are one extraction with the kit's rules and ten times the technology LEF's via
resistance, as sign-off runs it. Each corner's file scales the capacitance in its ``*C_UNIT`` line (1.12 at
the slow corner, 1 at the typical and 0.88 at the fast one, for example ``*C_UNIT 1.12 PF``) and names its
corner in a comment line below the ``*SPEF`` line. On r14's views the slow and fast files equal sign-off's own
parasitics apart from the date and that comment. A reader that takes only whole units needs the typical
file and the scale.

Constraints. Each mode's SDC is written by OpenROAD from the block's constraints with the extracted tree
loaded, so its budgets name their reference registers, and it includes the block's assumed drivers and
loads. The written files lose the comments, and the reason for each exception stands in the constraints of
the block's repository.

``make handoff`` checks every view it writes: the netlist's ports are in the pin order on their planned
edges, the LEF has each of them on the pin order's edge and layer and both supplies on TopMetal1, each
Liberty names its corner's library, voltage and temperature, has every port, and has a clock-to-output
that falls from slow to typical to fast, the fast one at most 0.75 of the slow, each SPEF names its
corner, and OpenROAD reads the abstract and the three models back without a warning.

Antennas at the block's edge
----------------------------

Inside the block every SRAM input has a diode beside its pin's halo, or a tie cell that drives it
alone, and the antenna rule is checked on the GDS with the SRAMs' own metal and gates (*SRAM input
diodes*). The abstract carries no antenna values, so a
top net that ends on one of the block's inputs can break the rule in the chip's GDS while the top's router
sees nothing. To avoid that, the top puts an ``sg13g2_antennanp`` diode beside each of the block's input
pins and beside each gate that a block output drives. It then checks the chip's GDS with a stricter copy
of the kit's antenna deck, because the kit's deck counts a driver that only a higher metal joins and
passes most of these nets.

Not checked at block level
--------------------------

- Timing across the boundary with the top's real drivers, loads and clock. Flat timing of the chip on the
  block's netlist and SPEF, against timing on the Liberty models, has not been run, and the models were
  compared with the block's own timing on three outputs only.
- The LEF abstract in a top router. Its obstructions cover the pin shapes on their own layers, and a router
  that refuses a pin under an obstruction of its layer needs those areas cut out.
- The IR drop of the top's grid, and the block's drop with the top's real sources in place of ideal ones.
- Antennas of the nets that cross the block's edge, and TopMetal2 spacing above the block.
- Capture at speed, since no capture mode is constrained.
