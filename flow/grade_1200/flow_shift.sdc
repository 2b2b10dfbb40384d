# Layout constraints for scan shift, read by the repair stage's shift pass: the shift constraints with scan_en
# left free everywhere, so that hold repair sees both settings of every scan mux and clock gate, and scan_en itself
# untimed. The scan_en port is held at 1 while shift.sdc is read, so that the port budgets count from the mean
# arrival of the registers that are clocked with every gate held open by it, as the released layouts were repaired;
# every hold is then released. The sign-off's shift mode reads shift.sdc alone.
set_case_analysis 1 [get_ports scan_en]
source [file join [file dirname [info script]] shift.sdc]
# The repair stage leaves scan_en untimed, as it did for every released layout; sign-off times it (shift.sdc).
set_false_path -from [get_ports scan_en]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
