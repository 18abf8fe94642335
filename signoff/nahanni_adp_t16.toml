# Nahanni-ADP at 16 taps, the derivative: one flat level, built from the same
# RTL, bench and flow as the block with TAPS = 16 (the design file's define)
include = ["signoff/nahanni_adp_t16.limits.toml", "signoff/nahanni_adp_t16.sources.toml"]
design = "design_t16.json"

# The plan's hold margin at every corner in both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The bench must catch both a pair sum loaded outside its drain cycle and
# release 1.2's held-select fix taken out, at 16 taps as at 20.
[[fault]]
patch = "tests/faults/pair_sum_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_select_stale_restart.patch"
fails = "bench"

# Release 3.1's three faults put back: a clk reset that drops a raised APB
# acknowledge and rewrites its response, a coefficient write of the active
# entry taken in the window's last four pairs ahead of the update, and a ZONE
# write in the cycle a held select starts that holds a second select, at 16 taps as at 20.
[[fault]]
patch = "tests/faults/apb_reset_drops_acknowledge.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/coef_write_window_end.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/zone_write_at_select_start.patch"
fails = "bench"

[files]
synth = "build/t16/syn/nahanni_adp.v"
def = "build/t16/pnr/final.def"
gds = "build/t16/pnr/final.gds"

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
sdc = ["constraints/nahanni_adp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nahanni_adp_shift.sdc"]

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
reason = "the response is loaded with the acknowledge's rise and held, through a clk reset too, until the request falls; the APB side loads it on its synchronized acknowledge"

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
