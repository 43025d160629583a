kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells, because synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

# core_clk: 1105.92 MHz, nine times the 122.88 MHz NR base rate
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.904
uncertainty_ns = [0.010, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# RE stream from the adjacent FFT
[[timing.port]]
name = ["s_axis_re_*"]
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# report stream to the DSP cluster across the die
[[timing.port]]
name = ["m_axis_rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# four REs a cycle through the workload's sustained phase
[[goal]]
figure = "bench_re_per_cycle"
min = 4.0

# a 32-pair report leaves within 300 cycles of the occasion's last RE
[[goal]]
figure = "bench_report_latency_cycles"
max = 300

# outline fixed at RTL freeze: die 253.152 x 169.560 um, 1.5:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 42900
max = 42925
