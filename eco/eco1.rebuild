# Registers whose next state the sign-off equivalence check found different in an
# earlier ECO 1 netlist, where equal simulated words hid the difference. Their new
# logic is built from register outputs and ports alone.
u_aligner.u_residual.dwell_adapted[0]
u_aligner.u_residual.dwell_adapted[1]
u_aligner.u_residual.dwell_adapted[2]
u_aligner.u_residual.dwell_adapted[3]
u_aligner.u_residual.dwell_adapted[4]
u_aligner.u_residual.dwell_adapted[5]
u_aligner.u_residual.dwell_adapted[6]
u_aligner.u_residual.dwell_adapted[7]
u_aligner.u_residual.dwell_adapted[8]
u_aligner.u_residual.dwell_adapted[9]
u_aligner.u_residual.dwell_adapted[10]
u_aligner.u_residual.dwell_adapted[11]
u_aligner.u_residual.dwell_adapted[12]
u_aligner.u_residual.dwell_adapted[13]
u_aligner.u_residual.dwell_adapted[14]
u_aligner.u_residual.dwell_adapted[15]
u_aligner.u_residual.dwell_adapted[16]
u_aligner.u_residual.dwell_adapted[17]
u_aligner.u_residual.dwell_adapted[18]
u_aligner.u_residual.dwell_adapted[19]
u_aligner.u_sweep.armed
u_aligner.u_sweep.final_step
u_aligner.u_sweep.step_pairs[1]
u_aligner.u_sweep.step_pairs[6]
u_aligner.u_sweep.step_pairs[7]
