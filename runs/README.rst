Runs
====

Every run that decided something, newest last. Slack is at the slow corner
(SS, 0.63 V, 100 °C) with ideal clocks, 5% derates and 30 ps of setup
uncertainty, from the flow's placed timing report. Area is the placed
design area, macros and hardened tiles included. Overflow and DRC counts
need global and detailed routing, which no run has reached yet.

============= ===== ======= ========= ======== ========= ========= ======== ======= ========== =================
run           level RTL     stage     WNS (ps) TNS (ps)  hold (ps) overflow DRC     area (µm²) record
============= ===== ======= ========= ======== ========= ========= ======== ======= ========== =================
tile-lanes    tile  550c45c synthesis                                                          tile-lanes.rst
tile-place-32 tile  (1)     placed    −14.1    −269.8    −1.5      not run  not run 3,786      trial-place.rst
tile-place-24 tile  c865f90 placed    −6.2     −40.9     −5.7      not run  not run 3,379      trial-place.rst
top-place-1   top   c865f90 placed    −176.5   −49,263.2 +12.8     not run  not run 114,064    trial-place.rst
top-place-2   top   491ae96 placed    −19.7    −82.1     +9.9      not run  not run 113,972    trial-place.rst
bench-bringup top   1fbaa1d bench                                                              bench-bringup.rst
mutants-1     top   c865f90 mutants                                                            mutants.rst
============= ===== ======= ========= ======== ========= ========= ======== ======= ========== =================

The floorplan check was also run once on a database with a pin moved to the
wrong edge, and failed as it should (check-floorplan-fault.rst).

The RTL column gives the commit whose RTL the run read. (1) is the tile's
RTL as it stood before commit 550c45c, with LANES = 32, which differs from
550c45c in the operand-select decode. The flow scripts of the placed runs are
those of the commit that adds the flow.
