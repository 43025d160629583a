include = "signoff/sharpbill_bre.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# scan chains are stitched after placement; the RTL declares the ports and ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# tuser[7] is reserved and ignored on the RE stream (interface, RE stream packets)
[[allow]]
what = "unread_input"
names = ["s_axis_re_tuser[7]"]
reason = "reserved bit of the RE stream's tuser, ignored by the specification"

# Synthesis keeps the log units' fraction registers under the SINR unit's names (energy_log, form_log) and
# drops register bits that never leave zero: the top bits of the history's thirds and of the sorter's scaled
# values, and bit 44 of the sorter's pair codes. The final netlist's check of the RTL found them unpartnered.
[[retimed]]
registers = ["u_sinr.u_energy_log.fraction_q", "u_sinr.u_form_log.fraction_q", "u_sorter.code_pair[44]",
  "u_sorter.insert_pair[44]", "u_history.rsrp_third[34]", "u_history.rsrp_third[35]",
  "u_history.rsrp_third[36]", "u_history.rsrp_third[37]", "u_history.rsrp_third[38]",
  "u_history.rsrp_third[39]", "u_history.sinr_third[34]", "u_history.sinr_third[35]",
  "u_history.sinr_third[36]", "u_history.sinr_third[37]", "u_history.sinr_third[38]",
  "u_history.sinr_third[39]", "u_sorter.rsrp_scaled[30]", "u_sorter.rsrp_scaled[31]",
  "u_sorter.rsrp_scaled[32]", "u_sorter.sinr_scaled[31]", "u_sorter.sinr_scaled[32]",
  "u_sorter.sinr_scaled[33]"]
reason = "merged into the registers that they feed, or removed as constant, by synthesis"

# the reset is asserted asynchronously and released through the two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, synchronized release in u_reset_sync"

# The clock comes from the modem's clock spine, whose last buffer belongs to the top; BUFx4f stands for it.
[[timing.port]]
name = ["core_clk"]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 0.0

# In the functional mode the reset is asynchronous and bounded by a maximum delay of one period, so only
# its driver and load are given. In the shift mode the tester drives it on the shift clock with the scan data.
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Test controls and scan data come from the tester or the top's test logic at the south edge. They take 40%
# of the period each way, in both modes; in the functional mode scan_en and test_mode are held by case analysis.
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.362]
output_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# In the shift mode the functional streams keep their functional budgets against the 10 ns clock.
[[timing.port]]
name = ["s_axis_re_*"]
modes = ["shift"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["m_axis_rpt_*"]
modes = ["shift"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# The committed macro views are rebuilt by make handoff from the final database, which make signoff runs first.
[[rebuilt]]
committed = "macro/sharpbill_bre.lef"
built = "build/handoff/sharpbill_bre.lef"

[[rebuilt]]
committed = "macro/sharpbill_bre_ss.lib"
built = "build/handoff/sharpbill_bre_ss.lib"

[[rebuilt]]
committed = "macro/sharpbill_bre_ff.lib"
built = "build/handoff/sharpbill_bre_ff.lib"
