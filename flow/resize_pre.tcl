# scan_en slew repair

# Case analysis holds scan_en constant, so the repair would see no slew on its
# tree. Sign-off limits that slew in both modes, so the repair of this stage
# runs without the case analysis; the stage writes no constraints.
unset_case_analysis [get_ports scan_en]
