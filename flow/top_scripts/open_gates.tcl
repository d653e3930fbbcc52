# The timer passes no rising edge through a clock gate whose enable or test
# enable is held high, as at the always-open root gate of clk_core and at
# every gate in shift mode. Marking those pins unknown keeps the gated
# registers timed in the layout flow and its reports; sign-off times them
# from the constraints alone.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set_logic_dc [get_pins -of_objects $gate -filter "name == ENA || name == SE"]
}
