Sign-off run 3: SIGNOFF PASS
============================

Commit 11dcbac (the commit that records sign-off run 2), ``signoff run
signoff/cerredo_cfr.toml -j 4`` without ``--record``, on the same layout as
run 2. The flow had been run again in between, after a change to the
reason text of the skew schedule, and gave a byte-identical final DEF and
netlist. The run took 50 minutes on 4 jobs.

The verdict is SIGNOFF PASS with 29 checks passed, record among them, whose
17 items compare this run's figures with runs/signoff.csv. Frozen, antenna,
rebuilt, levels and faults did not apply (``signoff-3/summary.txt``). The
figures equal those of run 2: setup +1.7 ps at SS, hold +7.2 ps at FF, IR
drop 2.92% on VDD, 443 mW.

The block is still not signed off in the project's sense, which also asks
that its own checks pass. On this layout ``checks/clock_targets.tcl`` fails
on the skew schedule: 7 of the 48 macro clock pins lie 17 to 22 ps from
their intended offset of −25 ps, against the allowed 15 ps. That miss stands
in signoff/pending under the key ``skew-schedule``. The other own checks
pass: insertion delay, skew, the loop flops' offset, hold buffers, SLVT,
outline, router DRC, the scan shift through all 50 chains and the
equivalence of the routed netlist with the RTL.
