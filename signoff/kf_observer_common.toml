# The part of the sign-off configuration that every run of kf_observer shares; signoff/kf_observer.toml
# (everyday runs) and signoff/kf_observer_extra_rules.toml (the DRC with the kit's extra rules) include it.
include = "signoff/kf_observer.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/kf_observer.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# CROSSINGS
# The first entry that matches takes a crossing. In functional mode the raw core reset reaches
# two chains only: the core-in-reset flag's synchronizer, the one way in which the AHB slave
# learns of a core reset, and the core's reset synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ahb.u_core_reset_sync.*"]
reason = "the core-in-reset flag follows the core reset level through two fabric_clk flip-flops on both edges; no other fabric_clk register sees the core reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.*"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_fabric"]
reason = "four-phase request from the AHB slave into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.acknowledge_core"]
reason = "four-phase acknowledge from the core back to the AHB slave; the core reset clears it on a core_clk edge, and its synchronizer has no reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_address", "u_ahb.held_wdata", "u_ahb.held_write"]
reason = "held stable from the request's rise until the acknowledge is seen, read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.read_data_core", "u_ahb.error_core"]
reason = "held stable while the acknowledge is high, read only after the synchronized acknowledge; neither has a reset, so a core reset leaves them as they are"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch of scan chain 7, where the chain passes from the fabric_clk flip-flops to the core_clk ones; it holds the shift data for half a cycle and is read only by a deselected scan input in functional mode"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the AHB slave serves every burst as single transfers and takes no protection or lock attributes, as the interface note states, and HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY); the ports stay for the standard bus connection"
