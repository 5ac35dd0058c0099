=====================================
r03 Mutants of the first testbench
=====================================

The sign-off command drew 30 mutants over all modules and 20 more in control
logic, and ran the ten bench runs on each (``signoff run --only mutants``,
about 13 minutes at four cores). The first bench, at commit abe3553, caught 23
of the 30 (the bar is 26) and 18 of the 20 (the bar is 14).

The survivors showed four gaps in the bench. No beat ever carried a negative
amplitude, so bit 14 of the amplitude could stick at 0. The history after the
subtraction passes was seen only through the ranking, so an off-by-one in the
subtraction adder or a stray carry from an idle path changed no beat. est_ready
was never held low at the first beat, so a path could be lost while the output
was held. A late reply right after axi_aresetn was never placed on an axi_aclk
edge. The bench was changed as follows, each change a check of the
specification.

- After every estimate, all 512 prof words are read back and compared with the
  model, which checks the estimate of every lag and the last round's profile.
- Five of the workload's eleven echoes are negative.
- The acquisition run holds est_ready low for 250 to 700 cycles at every beat.
- The axi_reset and parity runs place a prof read across an axi_aresetn so
  that its late reply falls in either half of the axi_aclk period.

The figures before and after are given in the following table.

============================ ============= =============
Figure                       abe3553       96357ed
============================ ============= =============
mutants caught, all          23 of 30      26 of 30
mutants caught, control      18 of 20      20 of 20
bench run time (Verilator)   21.5 s        24.7 s
============================ ============= =============

Four mutants survive, and none changes an output that the specification
defines. The echo update order in rounds 2 to 4 (mutant 1) changes only the
order of prof writes within a round, which is order free. The inverted test
enable of one lane group's clock gate (mutant 14) keeps that group clocked when
idle, and its registers then hold or shift stale symbols that the next preload
overwrites, so only power changes. acc_bank0's read enable held high (mutant
15) turns writes into write-throughs, whose data reaches the read register only
when nothing reads it. The changed segment counter (mutant 25) still returns to
0 after exactly 313 steps and is compared only with 0 and 312. Note that the
score stands exactly at the bar, so another draw or a change that loses one
catch fails the check again.
