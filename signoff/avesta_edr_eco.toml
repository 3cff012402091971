# =============================================================================
# avesta_edr_eco.toml : sign-off of release 1.1, the limited-range change
# =============================================================================

# Release 1.1 is the routed layout of release 1.0 with the change of
# eco/limited_range.patch made in place (scripts/limited.mk). The bench,
# equivalence and mutants take the patched sources, and files.synth is their
# synthesis.
include = "signoff/avesta_edr.limits.toml"
design  = "eco/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco/synth/avesta_edr.v"
def   = "$build/eco/layout/final.def"
gds   = "$build/eco/layout/final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The released layout is the start. Pins, their order, the outline and the
# place of every start cell stay, and the clock tree gains two sinks.
[frozen]
start = "$build/layout/final.def"
keep  = ["pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_added"
max    = 300

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
