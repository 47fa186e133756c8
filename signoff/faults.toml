[[fault]]
name = "scan_chain_cut"
build = "tclsh tests/faults/cut_scan_chain.tcl"
command = "NETLIST=build/flow/8_final.v bash scripts/scan_shift.sh"
says = "has no driver on the way to scan_in"
needs = ["build/flow/8_final.v"]

[[fault]]
name = "output_valid_reset"
patch = "tests/faults/output_valid_reset.patch"
command = "bash scripts/reset_xcheck.sh"
says = "XCHECK FAIL: unknown dec_valid"

[[fault]]
name = "active_reset_unknown"
patch = "tests/faults/active_reset_unknown.patch"
command = "bash scripts/reset_xcheck.sh"
says = "with branches as multiplexers"

[[fault]]
name = "slice_register_moved"
build = "openroad -exit -no_init -no_splash -threads 2 tests/faults/move_slice_register.tcl"
command = "CHECK_DB=build/flow/8_final.odb CHECK_TABLE=build/flow/slice_sites.tsv openroad -exit -no_init -no_splash -threads 2 scripts/slice_check.tcl"
says = "SLICE FAIL: 1 faults in 8_final.odb"
needs = ["build/flow/8_final.odb"]

[[fault]]
name = "macro_unfixed"
build = "openroad -exit -no_init -no_splash -threads 2 tests/faults/unfix_macro.tcl"
command = "CHECK_DB=build/flow/8_final.odb openroad -exit -no_init -no_splash -threads 2 scripts/flow_check.tcl"
says = "is PLACED, not fixed"
needs = ["build/flow/8_final.odb"]

[[fault]]
name = "macro_clock_cut"
build = "openroad -exit -no_init -no_splash -threads 2 tests/faults/cut_macro_clock.tcl"
command = "CLOCK_DB=build/flow/8_final.odb CLOCK_SPEF=build/flow/8_final.spef CLOCK_REPORT=build/reports/clock_final.rpt openroad -exit -no_init -no_splash -threads 2 scripts/clock_report.tcl"
says = "u_macro/clk has no slow arrival"
needs = ["build/flow/8_final.odb", "build/flow/8_final.spef"]

[[fault]]
name = "macro_flipped"
build = "openroad -exit -no_init -no_splash -threads 2 tests/faults/flip_macro.tcl"
command = "CHECK_DB=build/flow/8_final.odb openroad -exit -no_init -no_splash -threads 2 scripts/floorplan_check.tcl"
says = "is R0, not MY"
needs = ["build/flow/8_final.odb", "build/flow/orfs/results/asap7/tpd/base/1_synth.odb"]

[[fault]]
name = "slvt_cells"
build = "openroad -exit -no_init -no_splash -threads 2 tests/faults/slvt_cells.tcl"
command = "CHECK_DB=build/flow/8_final.odb CHECK_SPEF=build/flow/8_final.spef CHECK_REPORT=build/checks/figures/figures.rpt openroad -exit -no_init -no_splash -threads 2 scripts/figures_check.tcl"
says = "FIGURES FAIL: SLVT share"
needs = ["build/flow/8_final.odb", "build/flow/8_final.spef"]
