rtl/mpc_pkg.sv
rtl/mpc_sync.sv
rtl/mpc_reset_sync.sv
rtl/mpc_clock_gate.sv
rtl/mpc_sram_256x64.sv
rtl/mpc_sram_256x48.sv
rtl/mpc_sram_256x32.sv
rtl/mpc_update.sv
rtl/mpc_lane.sv
rtl/mpc_vrf.sv
rtl/mpc_seq.sv
rtl/mpc_param_bank.sv
rtl/mpc_solution_bank.sv
rtl/mpc_coef_load.sv
rtl/mpc_param_in.sv
rtl/mpc_sol_out.sv
rtl/mpc_apb.sv
rtl/mpc_regs.sv
rtl/darbuka.sv
