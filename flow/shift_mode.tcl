# Shift mode in the flow's timer

# OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1,
# which would leave every gated register untimed in shift. The flow therefore
# holds the scan flops' SE pins at 1 in place of the scan_en port, so the
# gates stay open to the timer as they are in the sign-off's analysis.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
