# Bad input of the GDS antenna check (scripts/check_gds_antennas.sh), made at run time: one cluster list
# SRAM of the kit and a bare Metal2 wire of 200 um on its A_ADDR[0] pin, with no diode on it. The wire's
# 52 um2 over the pin's gate area of 0.20 um2 puts the net far above the ratio of 200 on Metal2.
# Arguments (klayout -rd): sram_gds, the kit's GDS of the macro; out, the GDS to write.
import pya

layout = pya.Layout()
layout.read(sram_gds)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"{sram_gds} has {len(tops)} top cells")
sram = tops[0]

top = layout.create_cell("antenna_case")
top.insert(pya.CellInstArray(sram.cell_index(), pya.Trans()))

# A_ADDR[0] of RM_IHPSG13_1P_256x32_c2_bm_bist: Metal2 (10/0) at x 204.52 to 204.78 on the bottom edge
# (technology LEF of the macro). The wire runs down from the pin.
pin = pya.DBox(204.52, 0.0, 204.78, 0.26)
found = False
metal2 = layout.layer(10, 0)
shapes = sram.begin_shapes_rec_touching(metal2, pin.to_itype(layout.dbu))
while not shapes.at_end():
    found = True
    shapes.next()
if not found:
    raise RuntimeError(f"no Metal2 at the A_ADDR[0] pin {pin} in {sram.name}")
top.shapes(metal2).insert(pya.DBox(204.52, -200.0, 204.78, 0.26))
layout.write(out)
print(f"antenna_case: {sram.name} with a 200 um Metal2 wire on A_ADDR[0], {out}")
