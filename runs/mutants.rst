Mutants
=======

``signoff run signoff/tag_top.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs the ten bench runs against
each. The first run, on commit c865f90, caught 25 of 30 (83.3%, the bar is
85%) and 19 of 20 in control logic. It took 716 s on six cores.

Survivors and answers
---------------------

===== ======================================================== ===============================================
draw  change                                                   answer
===== ======================================================== ===============================================
1     ``tile_csa`` majority input stuck at 0 in bit 1 of one   none possible: in that compressor of the scale
      compressor of tile 14's scale multiplier                 tree the other two inputs of bit 1 are always 0,
                                                               so the output cannot change; the proof did not
                                                               finish on a design of this size
2     ``cfg_core`` settle count bit 2 stuck at 1, which ends   no test: the wait covers a ring clock as slow as
      the wait after a core reset after 12 cycles, not 16      125 MHz, and at the 200 MHz of every run the
                                                               ring takes the response well within 12 cycles
10    ``tile_round`` saturation limit wrong for shifts below   caught after the fix: the calibrated sets all
      8 in channel 6 of tile 11                                needed shifts of 12 or more, so a new set with
                                                               small weights and shifts of 5 to 8 that
                                                               saturates 9% of the layer-3 outputs was added to
                                                               the values run, which now fails on this mutant
19    tile 6's clock gate open outside reset instead of        no test found: a tile whose control state is not
      during it                                                reset behind a closed gate flushes that state
                                                               within two edges once the gate opens for a jet,
                                                               and the first word of the frame reloads it
26    clock of one shadow register's gate inverted             not visible without delays: the register still
                                                               loads once per write in zero-delay simulation
97    (control) ``cfg_core`` written-mark enable stuck at 1,   caught after the fix: no run armed after
      so an SRAM read command also marks its word written      reading shadow words, so the swap run now reads
                                                               all 64 words after a swap and expects the arm
                                                               to be refused
===== ======================================================== ===============================================

With the new parameter set the all-modules draw gives 26 of 30 (86.7%), and
with the read check the control draw 20 of 20, checked by running draws 10
and 97 alone against the new vectors with the compiled mutant bench. Draws
1, 19 and 26 still pass every run, as expected. The draw is made afresh on
every run, so the figures of a later run stand in the table of runs.

Second run, in CI
-----------------

The head's timing fix (commit 491ae96) changed the text of its expressions,
so the CI run on commit 9fe40dc drew a new mutant there. It caught 25 of 30
over all modules and 20 of 20 in control logic, in 462 s on eight cores.

===== ======================================================== ===============================================
draw  change                                                   answer
===== ======================================================== ===============================================
12    ``head_dense`` factor load enable stuck at 1 through     none possible: the factor register then loads in
      step 26, so the register loads in every cycle            every cycle, but lanes 0 and 1 take products
                                                               only in the steps after its intended loads, and
                                                               the decision samples the score before the next
                                                               load; the proof did not finish
===== ======================================================== ===============================================

Survivors 1, 2, 20 (the tile gate's reset term, draw 19 before) and 25 (the
inverted gate clock, draw 26 before) are those of the first run. The miss of
one mutant against the bar stands in signoff/pending with these reasons.
