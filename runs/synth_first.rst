First synthesis of the full RTL
===============================

The first synthesis of the complete RTL (eight doublet lanes, three staging slots per plane) ran
through ``make synth`` with the settings of ``flow/synth.mk``: Yosys with the slang front end, flat,
ABC's area script, the slow-corner Liberty, and every register mapped to ``sg13g2_dfrbp_1``. It
took 6 minutes on one thread and 1.0 GB.

Yosys counts 228,978 cells, but 119,747 of them are buffers that ABC leaves behind and the
floorplan stage removes (``REMOVE_ABC_BUFFERS``). We count logic cells without buffers and ties:

======================================= ========== ============
item                                    cells      area (um2)
======================================= ========== ============
logic cells (buffers and ties left out) 109,213    1,638,000
of which registers                      15,157     798,000
of which clock gates (RTL wrapper)      296        9,130
registers as scan flops (69 um2 each)              +247,000
logic with scan flops                              1,886,000
SRAM macros (4 lists, 12 banks)         16         888,200
======================================= ========== ============

From the synthesis log::

   228978 3.42E+06 cells
    15157  7.98E+05   sg13g2_dfrbp_1
   113575  8.24E+05   sg13g2_buf_1
   Chip area for module '\oviedo_tsb': 3416134.469401

The plan expected about 32,000 cells and 670,000 um2 of logic. The RTL is 3.4 times that count
and 2.8 times that area, and it is above the 64,000-cell ceiling of the limits. A synthesis that
keeps the module hierarchy (generic gates, not committed) puts the bulk in the doublet lanes
(8 x 4,230 gates) and the cluster builders (4 x 5,930 gates, 914 registers each); then come the
twelve banks with their queues and stub FIFOs (12 x 1,650), the crossbar with its lane FIFOs
(10,600), the staging buffers (4 x 1,670), the register file (3,670, 874 registers), the loader
(3,050) and the scheduler (2,760).

Later synthesis runs of newer RTL gave 109,419 and 109,735 logic cells.

Core size
---------

The outline in the plan (2,240 x 1,490 um) would put cells and macros at 83% of the core, so we
sized it again from this synthesis, keeping the plan's rule of 52% utilization (cells and macros
over the core) and its 3:2 outline. The first try added 15% to the logic for the clock tree and
repair::

   (1.886 x 1.15 + 0.888) mm2 / 0.52 = 5.88 mm2, 2,970 x 1,981 um

The first placement on that core (run record *First placement of the full RTL*) had 2.262 mm2 of cells before the clock
tree, 20% above the synthesized logic, because of 15,530 tie cells (one for each register without a
reset) and 27,600 placement buffers. We therefore derive the core from the placed cell area and
allow 8% for the clock tree and hold repair::

   (2.262 x 1.08 + 0.888) mm2 / 0.52 = 6.40 mm2, 3,098.40 x 2,063.88 um (6,455 sites, 546 rows)

These numbers stood in ``flow/floorplan.mk`` until run p5, whose placed cells needed a larger core
(run record *Placement of the session's final RTL*). The outline is fixed only at RTL freeze.
