# =============================================================================
# avesta_edr_drop.toml : sign-off of release 1.5, a metal-only change
# =============================================================================

# Release 1.5 passes the stream and fill errors on in the clock of the error
# and judges the fill windows at their closing read, in the metal and via
# layers of release 1.4 alone (scripts/drop.mk). The bench, equivalence and
# mutants take the sources of release 1.4 with that change, every bench run
# clocks clk at 909 ps, and files.synth is the synthesis of those sources.
include = "signoff/avesta_edr_1g1.limits.toml"
design  = "eco/design_drop.json"

[vars]
build = "build"

[files]
synth = "$build/drop/synth/avesta_edr.v"
def   = "$build/drop/layout/final.def"
gds   = "$build/drop/layout/final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# Every cell of release 1.4, fill included, keeps its master and place, so
# the base layers of release 1.3 serve unchanged. The clock tree, die, pins,
# pin order and the M8 and M9 supply straps stay as they are. make starts the
# change only from a release 1.4 DEF with the recorded checksum.
[frozen]
start  = "$build/metal/layout/final.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# The change routes the 6 new nets of its spare gates, the inputs and outputs
# that it moves, and the tie nets of the spare groups whose cells it takes,
# with every other wire held
[[goal]]
figure = "nets_rerouted"
max    = 21

# Hold margin left for a later metal-only change to reroute
[[goal]]
figure = "hold_slack_ns"
min    = 0.002

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The constraints of releases 1.0 and 1.1 with the core clock period of the
# grade, which every bound of one clk period follows
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets"

[[crossing]]
scheme = "static"
from   = ["in_*", "fill_*", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes  = ["shift"]
reason = "functional inputs, held steady by the tester in scan test"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset ports, asserted into the two clearing flops of each reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.req*"]
reason = "bridge request into the register file's request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.write*", "u_bridge.addr_word*", "u_bridge.wdata*"]
reason = "held request, read by the register file only after its synchronizer has passed the request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack*"]
reason = "acknowledge into the bridge's acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata*", "u_regs.error*", "u_regs.abort*"]
reason = "held answer, read by the bridge only after its synchronizer has passed the acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.release_n*"]
reason = "clk-domain reset into the bridge, so that the APB side ends transfers while the clk side is in reset"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit on a 4-byte grid, so the byte offset of the address is ignored"
