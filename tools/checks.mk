# ============================================================================
# checks.mk : tool commands of the project's own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Four-state and gate-level simulation (poppy)
# ----------------------------------------------------------------------------
# $(1) run folder, $(2) sources, $(3) top module, $(4) more options. Poppy
# exits 1 on $error. Netlists run without specify blocks, from unknown.
CHECK_SIMULATOR  = poppy
CHECK_SIM_GATES  = -nospecify
check_sim        = cd $(1) && $(CHECK_SIMULATOR) sim $(4) $(2) --top $(3) --seed 1
# One simulation thread and one build thread hold a run to about two cores.
# Without them a run takes every core of the machine.
CHECK_SIM_CORES  = --threads 1 --build-threads 1

# ----------------------------------------------------------------------------
# Flat timing and clock report (laypnr, OpenROAD command language)
# ----------------------------------------------------------------------------
# Both levels linked flat take about 10 s a session here, against minutes in
# the open timer, which runs the same scripts (CHECK_TIMER='sta -exit').
CHECK_TIMER      = laypnr -exit -no_splash -threads $(THREADS)
