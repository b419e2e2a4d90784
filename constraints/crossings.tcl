# Exceptions name pins rather than cells: a -to list of cells is dropped by
# write_sdc, and the flow's copy of the SDC would then bound the whole clock.

# RESET PINS
# core_rst_n and ring_rst_n are asynchronous and reach only the first stage
# of their two-flop synchronizers. The bound keeps each pin's path within one
# core period, and an asynchronous edge has no hold requirement.
set core_reset_first [get_pins u_core_reset_sync.first_stage*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first
set ring_reset_first [get_pins u_ring_reset_sync.first_stage*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_first
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_first

# CONFIGURATION HANDSHAKE
# The request flag (ring_clk) and the acknowledge (core_clk) are levels, each
# caught by a two-flop synchronizer in the other domain. A one-period bound
# keeps the sampling delay to the synchronizer's own two or three cycles.
set request_first [get_pins u_config.u_request_sync.first_stage*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_first
set_false_path -hold -from [get_clocks ring_clk] -to $request_first
set acknowledge_first [get_pins u_config.u_acknowledge_sync.first_stage*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_first
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_first

# FRAMING-ERROR EVENTS
# Each kind of event crosses by its own four-phase handshake: the request
# (core_clk) and the acknowledge (ring_clk) are levels, each caught by a
# two-flop synchronizer in the other domain, as for the configuration.
set event_request_first [get_pins u_config.gen_frame_event*.u_event.u_request_sync.first_stage*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $event_request_first
set_false_path -hold -from [get_clocks core_clk] -to $event_request_first
set event_acknowledge_first [get_pins u_config.gen_frame_event*.u_event.u_acknowledge_sync.first_stage*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $event_acknowledge_first
set_false_path -hold -from [get_clocks ring_clk] -to $event_acknowledge_first

# TRANSFER TO WORKING REGISTERS
# The transfer registers change only on a commit taken while the handshake is
# idle, so they are stable whenever the core copies them. The bound keeps the
# copy well inside the two synchronizer cycles that precede it.
set transfer [get_pins u_config.gen_transfer*.bits*/CLK]
set working [get_pins u_config.gen_working*.bits*/D]
set_max_delay 1000 -ignore_clock_latency -from $transfer -to $working
set_false_path -hold -from $transfer -to $working
