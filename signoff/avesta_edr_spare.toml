# =============================================================================
# avesta_edr_spare.toml : sign-off of release 1.3, spare cells
# =============================================================================

# Release 1.3 is release 1.2's routed layout with spare cell groups in its
# free sites (scripts/spare.mk). The function, bench, equivalence and mutants
# are release 1.2's, so its design description and synthesis are used.
include = "signoff/avesta_edr_1g1.limits.toml"
design  = "eco/design_1g1.json"

[vars]
build = "build"

[files]
synth = "$build/grade/synth/avesta_edr.v"
def   = "$build/spare/layout/final.def"
gds   = "$build/spare/layout/final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# No cell of release 1.2 moves or is removed, and its clock tree keeps its
# cells, places and sinks. The die, pins, pin order and the M8 and M9 supply
# straps stay those that the chip connects to.
# The spare flops are new flops, which the clock tree check counts as added
# sinks, although their clock pins are tied low and take no clock.
[frozen]
start  = "$build/grade/layout/final.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = ["spare_g*_flop*"]
reason = "spare scan flops with the clock pin tied low, out of the clock tree and the chains until used"

# The stage routes the 98 tie nets of the spare groups and the nets that its
# hold repair changes, with every other wire held
[[goal]]
figure = "nets_rerouted"
max    = 162

# Every end keeps 2 ps of hold at SS and FF, so that the reroutes of a later
# metal change cannot break hold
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
