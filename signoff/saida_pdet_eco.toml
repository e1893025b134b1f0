# ------------------------------------------------------------------------------
# saida_pdet_eco.toml -- sign-off of the release 1.2 functional ECO
# ------------------------------------------------------------------------------
# Not part of the build from release 1.9: this configuration and the layout
# that it judges run at commit 814c798, where build/saida_pdet is release 1.1.

include = ["signoff/saida_pdet.limits.toml", "signoff/saida_pdet_eco.frozen.toml"]
design  = "eco/design.json"

[vars]
build    = "build/eco/saida_pdet"
platform = "build/platform"

# The patched RTL resynthesized by the base's script, and the ECO layout
[files]
synth = "build/eco/synth/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.1 layout
# ------------------------------------------------------------------------------
# The ECO starts from the final database of release 1.1, rebuilt by make from
# the locked sources, and keeps its ports, pins, outline, placement and clock
# tree. The exceptions are written by make eco-frozen-list.

[frozen]
start = "build/saida_pdet/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is a functional ECO on the signed-off release 1.1 layout: the cells of the old cones that the patch leaves without a load are removed, and the new registers of the stream table and the detector join the clock tree at its leaves; both are listed under except in saida_pdet_eco.frozen.toml"

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------
# The synthesized patch holds 3,472 cells (3,461 copied from the patched
# netlist and 11 new registers), so the layout may add at most twice that.

[[goal]]
figure = "cells_added"
max    = 6944.0

[[goal]]
figure = "cells_moved"
max    = 0.0

# Setup at SS in func no worse than release 1.0, hold at FF at the block's
# own floor
[[goal]]
figure = "setup_slack_ns"
min    = 0.0173

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ------------------------------------------------------------------------------
# Reduced stack
# ------------------------------------------------------------------------------
# The technology LEF and the extraction rules without M8, M9, V7 and V8, built
# from the kit into the build folder. Cells and decks are the kit's.

[platform]
lef = [
    "$platform/asap7_tech_1x_201209_m7.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
rcx  = "$platform/rcx_patterns_m7.rules"

[[corner]]
name = "TT"
rcx  = "$platform/rcx_patterns_m7.rules"

[[corner]]
name = "FF"
rcx  = "$platform/rcx_patterns_m7.rules"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/saida_pdet_func.sdc"]

# The typical corner serves power and clock slew, which the mode does not move.
[[mode]]
name    = "shift"
sdc     = ["constraints/saida_pdet_shift.sdc"]
corners = ["SS", "FF"]

# Shift-mode budgets. The functional ports keep their own, and the scan ports
# take 40% of the 10 ns shift period on their chain's clock.
[[timing.port]]
name     = ["ant*"]
modes    = ["shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name      = ["pkt_*", "rpt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.720]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# LEF and Liberty are the kit's. The kit's model of the 256x256 bank ORs each
# write into the old word and that of the 64x256 macro is empty.

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops and the eight chains are added by the layout flow after synthesis"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pkt_data[0]", "pkt_data[1]", "pkt_data[2]", "pkt_data[3]", "pkt_data[4]"]
reason = "bits 4:0 of a packet are reserved in every opcode and ignored, so their port register is removed"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_link_n", "*u_core_reset_sync.*", "*u_link_reset_sync.*"]
modes  = ["func"]
reason = "each reset port is asserted at once and released through two flops of the clock that it clears, and the copies that clear the far side of the FIFOs take the released reset through two flops of the other clock"

# With test_mode high the synchronizers are bypassed, and the tester holds both
# resets released for the whole shift.
[[crossing]]
scheme = "static"
from   = ["rst_core_n", "rst_link_n"]
modes  = ["shift"]
reason = "held released while the chains shift, with the synchronizers bypassed by test_mode"

[[crossing]]
scheme = "synchronizer"
from   = ["*u_packet_fifo.*", "*u_report_fifo.*", "*u_packet_decoder.core_ready*"]
to     = ["*u_sync_*"]
reason = "Gray-coded pointers of the two asynchronous FIFOs and the core's ready level, each through two flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["*u_packet_fifo.*", "*u_report_fifo.*"]
reason = "a FIFO word is selected only after the synchronized write pointer has passed it, two reader clocks or more after it was written"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "low in functional operation and changed by the tester only while both clocks are stopped"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
