First placement of the full RTL
===============================

.. image:: place_first.png

The picture shows the second run below: cells grey, SRAMs dark blue, and the pin-edge keep-outs
orange. The four lists stand at the west edge in two pairs and the twelve banks in two columns of
six in the east, each pair with its pin edges facing across a channel.

Both runs went through ``make place`` on 8 threads: synthesis, scan flop swap, floorplan, macro and
pin placement, power grid, global placement (timing and routability driven), repair of slew,
capacitance and fanout, and detailed placement. Timing is at the slow corner for setup and at the
fast corner for hold, with ideal clocks, estimated wire parasitics, 5% derates and the
uncertainties of the flow SDC. No timing repair runs before the clock tree, so the slack below is
that of the synthesized logic as placed.

Runs
----

=============================== ===================== =====================
item                            run 1                 run 2
=============================== ===================== =====================
core (um)                       2,970.24 x 1,980.72   3,098.40 x 2,063.88
scan chains                     flops swapped only    stitched, 7 + 1
placed cells                    152,563               152,802
cell area (um2)                 2,261,693             2,267,272
utilization (cells and SRAMs)   53.5%                 49.3%
worst setup slack, clk_core     -2.223 ns             -2.171 ns
total negative slack            -3,483 ns             -3,755 ns (3,759 endpoints)
worst setup slack, hclk         met                   met
worst hold slack (fast, ideal)  -0.433 ns             -0.301 ns
``scripts/check_floorplan.tcl`` fails (utilization)   clean
``signoff run --early``         fails (exceptions)    PASS lock, sdc, constrained, exceptions
=============================== ===================== =====================

The cells of run 2 are 93,785 logic cells (834,000 um2), 15,656 scan flops (1,079,000 um2),
27,539 buffers (232,000 um2), 15,522 tie cells (113,000 um2) and 300 clock gates. The tie cells
hold the reset pin of every register that has no reset, one tie each.

Run 1 stopped the floorplan check at 53.5% utilization, so the core was sized again from its cell
area (run record *First synthesis of the full RTL*). Its early sign-off run found two exceptions of the functional mode that
matched no path::

   fail paths: 2 of 12 exceptions match no path in any mode: set_max_delay at
   constraints/oviedo_tsb.sdc:58, set_max_delay at constraints/oviedo_tsb.sdc:59

Those bounds cover scan_en and test_mode, which sign-off holds constant in the functional mode, and
the unstitched scan ports. They now stand in the flow SDC only, the functional constraints moved to
``constraints/functional.sdc``, and run 2 stitches the chains after global placement, after which
the early run passes in both modes.

Run times of run 2 (elapsed)::

   1_2_yosys            368 s     2_4_floorplan_pdn     25 s
   1_synth               16 s     3_3_place_gp        1036 s
   2_1_floorplan         84 s     3_4_place_resized     87 s
   2_2_floorplan_macro    7 s     3_5_place_dp         183 s
   2_3_floorplan_tapcell  5 s     whole make place    1926 s

Run 1 took 1309 s, 414 s and 421 s for the three placement steps, most of the last two in the
stock metric reports, which ``SKIP_REPORT_METRICS`` now leaves out.

Worst paths
-----------

Every failing path starts in the front end. Grouped by start and end (run 2, slow corner):

=========================================================== ========= ==========
start and end                                               endpoints worst (ns)
=========================================================== ========= ==========
cluster builder to the same builder's group registers       1,911     -2.171
cluster builder to registers without a name (``_443107_``)  15        -2.110
cluster builder to ``u_register_file.hits_dropped``         35        -1.964
scheduler ``head_slot`` to the builders                     37        -1.462
doublet lane, ``difference_pair`` to ``intercept_low``      2         -1.033
``scan_en`` to scan enables (17.13 ns bound)                45        -0.092
=========================================================== ========= ==========

The worst path runs from ``u_front.g_plane[3].u_builder.head[0]`` to ``group_span_low[33]`` of
the same builder and arrives at 8.73 ns against 6.55 ns. The register of the incoming pixel fans out
to the compares of all ten open groups, and its buffer tree alone takes 2.1 ns before the first
gate. About twenty gates follow: the pixel is compared with the spans of the ten groups, the
lowest adjacent entry is chosen and its group is updated, all in one cycle, with another 0.8 ns of
buffers on the way. The path from the builders to ``hits_dropped`` has the same decision at its
start and then crosses from the west edge to the register file. The scheduler's ``head_slot``
reaches the builders through the hold of their list writes and then the same group update. The
lane path is the intercept multiplication and sum of one doublet lane. So the misses come from
logic depth and fanout in the RTL. Timing repair after the tree can size and clone, but 2.2 ns is
more than it usually recovers, and a register copy of the pixel per group or one more pipeline
stage in the builder would be the lasting cure.

The SRAM paths meet: a list read to ``read_position`` has 0.66 ns left and the bank update to
``B_MEN`` 0.82 ns. ``scan_en`` misses its bound by 92 ps because the port's input buffer
(``sg13g2_buf_1``) drives 0.21 pF with a 1.3 ns slew; timing repair will size it.

77 registers have no RTL name (``_443037_`` to ``_443111_``). Their outputs are module outputs
such as ``u_front.slot_count[33]``, so Yosys named the nets but not the registers.

Flow checks seen to fail
------------------------

The flow stops on four faults. Each was planted once on a port-and-macro stub of the block with a
bad input kept in ``tests/cases``:

- ``unmatched_port.sdc`` stopped the floorplan stage when the SDC was read:
  ``[WARNING STA-0366] port 'hit4_valid' not found.``
- ``unconstrained_stub.sdc`` stopped global placement:
  ``Warning: There are 33 unconstrained endpoints.``
- ``overlapping_banks.tcl`` stopped the tap cell step:
  ``Illegal macro placement: u_bank_0... and u_bank_1... overlap or stand closer than two halos``
- ``no_sram_grid.tcl`` stopped the power grid step:
  ``Unconnected instance u_list_0.u_mem.u_sram/VDD!`` and ``[ERROR PSM-0069] Check connectivity failed on VDD``

They ran as, for example,
``make -f mk/flow.mk floorplan FLOW_VARIANT=bad FLOW_SDC=tests/cases/unmatched_port.sdc`` and
``make -f mk/flow.mk floorplan FLOW_VARIANT=bad PDN_TCL=$PWD/tests/cases/no_sram_grid.tcl``.

``scripts/check_floorplan.tcl`` failed on run 2's database with ``hit0_valid`` moved to the east
edge by ``tests/cases/moved_pin.tcl``::

   FAIL port hit0_valid is on the east edge, planned west
   check_floorplan: 1 faults in build/flow/tests/moved_pin.odb

Not checked
-----------

No clock tree, timing repair, routing or IR drop analysis has run yet. The hold figures are with
ideal clocks. The SRAM timing rests on the kit's Liberty views. The four fault runs used the
stub, not the full design.
