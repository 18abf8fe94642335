# Nahanni-ADP release 3.1 at 16 taps: the ID register's tap count and layout
# revision, a metal-only ECO on release 3.0's routed layout
include = ["signoff/nahanni_adp_t16.limits.toml", "signoff/nahanni_adp_t16.sources.toml"]
design = "eco/design_t16.json"

# Release 3.0's routed layout as its release run built it. Only the signal
# wiring may change: every instance, fill and tap cell included, keeps its
# master and place, and the base layers stay as they were.
[frozen]
start = "build/t16/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "release 3.1 changes the ID register's value with spare cells that release 3.0 already holds, so only connections and their wiring change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO plan's nets: 23 that change (1 of them removed, where a
# bypassed inverter's output net goes) and 17 new ones, and the 2 nets
# (_070530_ and net9477) that the router moved beside them in the trial run
[[goal]]
figure = "nets_rerouted"
max = 42

# The plan's hold margin at every corner in both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The bench reads ID as 0x4E41_1002, and must fail on the copy without the change.
[[fault]]
name = "id_release_3_0"
build = "patch --batch -R -p1 -d build/t16/eco/src < eco/patches/10_rtl_id_taps_revision.patch"
fails = "bench"

# The bench must still catch both earlier faults on the patched copy.
[[fault]]
name = "pair_sum_early"
build = "patch --batch -p1 -d build/t16/eco/src < tests/faults/pair_sum_early.patch"
fails = "bench"

[[fault]]
name = "held_select_stale_restart"
build = "patch --batch -p1 -d build/t16/eco/src < tests/faults/held_select_stale_restart.patch"
fails = "bench"

[files]
synth = "build/t16/eco/syn/nahanni_adp.v"
def = "build/t16/eco/pnr/final.def"
gds = "build/t16/eco/pnr/final.gds"

# Macros
[[macro]]
name = "rx_adc"
lef = "views/rx_adc.lef"
lib = { slow = "views/rx_adc_ss.lib", typical = "views/rx_adc_tt.lib", fast = "views/rx_adc_ff.lib" }
model = ["models/rx_adc.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { typical = "build/t16/views/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/t16/views/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = { typical = "build/t16/views/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["build/t16/eco/src/constraints/nahanni_adp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/t16/eco/src/constraints/nahanni_adp_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"

# Port environment beyond the specification's budgets
# Clocks, resets and test ports see the same driver and load as the rest.
[[timing.port]]
name = ["clk", "rst_n", "axi_clk", "axi_rst_n", "scan_*", "test_mode"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift: the chain ports get 4 ns of the 10 ns period on each side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Functional ports keep at least the east ports' budget in shift.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.276]
output_ns = [0.0, 0.276]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Analog inputs
[[timing.analog_port]]
name = ["ain_p*", "ain_n*"]
reason = "the read preamplifier's differential inputs, wired straight to the ADC's analog pins"

# The SRAMs' power is the specification's, from the limits. The ADC's 35 mW on
# VDDA and 5 mW on VDD are its Liberty's leakage, so no figure is added here.
# The bump sites come from the included sources file.
[power]

# The sources file is a copy of the one that the floorplan step writes.
[[rebuilt]]
committed = "signoff/nahanni_adp_t16.sources.toml"
built = "build/t16/pnr/power_sources.toml"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized on both edges by adp_reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request$*"]
reason = "APB request level, taken into clk by adp_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge$*"]
reason = "clk-side acknowledge level, taken into apb_clk by adp_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_*"]
reason = "the held APB access is still while the request is high; the clk side loads it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_*"]
reason = "the response is still from the acknowledge until the request falls, except where a clk reset starts in that time: release 3.1's bridge then loads the stale answer while the APB side may load the response, a fault that release 3.2 mends; the APB side loads it on its synchronized acknowledge"

# Structure
[[allow]]
what = "constant_output"
names = ["eq_coef[61]", "eq_coef[62]", "eq_coef[63]"]
reason = "reserved bits of the coefficient beat, driven 0 as the interface specification defines the beat"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge takes each access at the end of its setup phase and holds PREADY low until the access phase, so the enable carries no information it needs"

# Coverage exclusions
[[coverage.exclude]]
module = "adp_update"
text = ["default: begin"]
reason = "the engine's state register holds only its twelve named codes, so no input reaches the other four"

[[coverage.exclude]]
module = "adp_update"
text = ["end else if (window_done && active_valid) begin"]
reason = "window_done comes only at the end of a drain, and the engine is idle then: no APB coefficient access starts during a drain and each ends within a few cycles, an update ends 126 cycles after its drain (37 coefficients, 81 cycles and 8 beats at 16 taps) and long before the next window ends, and a select starts only after the drain and update and stops every window until its restart"
