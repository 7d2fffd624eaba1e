# Resets in test mode, where the synchronizers are bypassed and each reset pin reaches its
# domain's registers directly. The port budgets bound each reset by one period of its clock
# from the pin; with the input delay taken from a register's clock arrival (about 0.44 ns
# for clk_core at SS), that bound would lose the arrival, since -ignore_clock_latency drops
# only the capture side. Here the input delay names the clock alone, so the bound is the
# whole path from the pin to each register. The tester holds each reset still while the
# clocks pulse (the reset crossing entries of the sign-off configuration).
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_ctrl 0 [get_ports rst_ctrl_n]
