# Two faults planted in the ECO's netlist for the check of its rewiring: bank 3 adds its count's bit 1
# with the wrong polarity, and CONTROL takes bit 1 of the write data.
s/sg13g2_xnor2_1 four_planes_b3_count1 /sg13g2_xor2_1 four_planes_b3_count1 /
s/four_planes_write (\.A0([^)]*)/four_planes_write (.A0(\\request_wdata[1] )/
