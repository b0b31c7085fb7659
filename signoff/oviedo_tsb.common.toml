# Oviedo-TSB sign-off settings that both revisions share
include = "signoff/oviedo_tsb.limits.toml"
patience = 4

# The kit's main rule decks run on every layout. Its extra decks are left out, as a release of a
# design over 10,000 cells leaves them out: on the 8 mm2 layout of run r1 the main decks took 22
# minutes and the extra ones over two hours each.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow; the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload,seed=1"

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["hit0_data[0]", "hit1_data[0]", "hit2_data[0]", "hit3_data[0]"]
reason = "bit 0 of the hit word is a spare that the receiver sends as 0"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ are served alike, and no register has a bit above 25"

# clock-domain crossings between hclk and clk_core, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously, released through two stages on clk_core"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.phase_valid", "u_ahb_slave.phase_held"]
modes = ["func"]
reason = "the address-phase flops are cleared by the port itself, so that hreadyout is high through the bus reset and a transfer on the first edge after the release is seen; both take 0 at every edge while hresetn is low, since the master drives IDLE, so the release cannot upset them; the path is bound by the reset ports' set_max_delay like the synchronizer's reset pins"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bus_reset_sync.stage1", "u_bus_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously, released through two stages on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bus_reset_sync.stage2", "u_core_reset_sync.stage2"]
reason = "each domain sees the other's reset through a two-stage synchronizer and clears its side of the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_toggle", "u_register_file.acknowledge_toggle"]
reason = "toggle handshake of one access: request through three stages on clk_core, acknowledge back on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_index", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata"]
reason = "held by the slave from the request toggle until the acknowledge returns; used only when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
reason = "written before the acknowledge toggles and held until the next access; the slave takes it only once the synchronized acknowledge matches"
