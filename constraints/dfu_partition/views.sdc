# Timing models for the top are written against the bare clock. The top applies its own uncertainty,
# derates, drivers and loads, and a driving cell here would be counted into every arc.
create_clock -name clk -period 943 [get_ports clk]
