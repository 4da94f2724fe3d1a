# CLOCKS
# The clocks stay ideal, as before the top-level tree is built. The timer then counts the
# block's own insertion delay from its Liberty view (clock tree path), as a balanced tree would.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# TEST PINS
# Functional mode, as the block's timing views were written.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# BLOCK BUDGETS
# Ports wired straight to the block get the block's budgets: request lanes 425 ps in and
# 380 ps out, the table walker 470 ps each way.
set_input_delay 0 -min -clock clk [get_ports {budget_request_valid budget_request_address budget_fill_data}]
set_input_delay 425 -max -clock clk [get_ports {budget_request_valid budget_request_address}]
set_input_delay 470 -max -clock clk [get_ports budget_fill_data]
set_output_delay 0 -min -clock clk [get_ports {budget_verdict_valid budget_request_ready budget_walk_request_valid}]
set_output_delay 380 -max -clock clk [get_ports {budget_verdict_valid budget_request_ready}]
set_output_delay 470 -max -clock clk [get_ports budget_walk_request_valid]
