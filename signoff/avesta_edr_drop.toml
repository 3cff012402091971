# =============================================================================
# avesta_edr_drop.toml : sign-off of release 1.5, errors acted on at once
# =============================================================================

# Release 1.5 is a new layout of release 1.4's function with the stream and
# fill errors passed on in the clock of the error and the fill windows judged
# at their closing read (scripts/drop.mk). The bench, equivalence and mutants
# take the sources of release 1.4 with that change, every bench run clocks
# clk at 909 ps, and files.synth is the synthesis of those sources. The stage
# variable names the layout judged: the one with spares, or the layout before
# them (-D stage=layout) for the ECO stage's parasitics.
include = "signoff/avesta_edr_1g1.limits.toml"
design  = "eco/design_drop.json"

[vars]
build = "build"
stage = "spare/layout"

[files]
synth = "$build/drop/synth/avesta_edr.v"
def   = "$build/drop/$stage/final.def"
gds   = "$build/drop/$stage/final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The chip connects to release 1.4's die, pins and M8 and M9 supply straps,
# which the new layout keeps
[frozen]
start  = "$build/metal/layout/final.def"
keep   = ["pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.5 replaces release 1.4 in the same chip"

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
