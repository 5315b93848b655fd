Release 1.2
===========

Release 1.2 is ECO 1 on the routed layout of release 1.1: the register
CLIP_COUNT and the ID revision, added by a scripted stage on flow run 28's
final database (run record "ECO 1"). This record gives the runs that sign it
off, what each showed, and what was not run.

Sign-off run 9
--------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit a4bca23 in
the project's home, with an empty build folder, on 8 and 4 threads:

* The flow rebuilt flow run 28: its DEF came out byte for byte (sha256
  100d59e9dc3c...), as the target prints before the sign-off.
* The patched copy, its synthesis (92,564 cells) and the ECO stage followed.
  The ECO's DEF equals that of ECO run 20, made before in a separate build
  (sha256 be723db13905...).
* ``signoff run signoff/cerredo_cfr_eco1.toml`` ended **SIGNOFF PASS**, 29
  passed, with lock, frozen, goals, equivalence with the patched synthesis,
  mutants, DRC and IR among them; antenna, rebuilt, levels and faults are
  not applicable, and the record was written (commit 4cb676e). Excerpt in
  ``release-1.2/signoff-9.txt``.
* The own scripts then ran on the ECO's layout, each passing, and the
  target ended with exit status 0: clock targets (skew 27.6 ps, insertion
  297.5 to 325.1 ps, memory pins within 6.2 ps and the loop within 4.9 ps of
  the schedule), area targets (hold buffers 1.67%, SLVT 8.25%), the route
  check (router DRC and antennas 0 in the flow and in the ECO, the final
  report's setup +9.7 ps and hold +5.2 ps), the feed points, the scan flush
  (50 of 50 chains), equivalence of the ECO's netlist with the patched RTL
  (41 s), the four-state run, the views and their check, and the damaged
  views failing as they must (4 failures). Excerpt in
  ``release-1.2/own_checks.txt``.

Release run
-----------

``signoff run signoff/cerredo_cfr_eco1.toml --release -j 4`` at commit
4cb676e, in the clone of sign-off run 9 (the project's home) on its build:
**SIGNOFF PASS**, 30 passed, nothing open, with lock and record compared
(17 of 17 record items within their bounds). Mutants by the design's own
bench alone, which is what binds at a release: 90.0% over all modules and
90.0% in control logic, survivors 7, 9, 26, 92 and 93 (mutant 9 is caught
only by the second bench, which a release does not count). Excerpt in
``release-1.2/release.txt``.

CI
--

``.ci/run`` in a fresh clone of the release commit 5ed2d6b with an empty
HOME: 18 of 18 steps passed, among them the ECO stage (the same DEF as sign-off
run 9), its early sign-off, route check, equivalence with the patched RTL and
its broken copy, and the scan flush and its broken copy. The steps took about
34 minutes together, over the 30 minutes aimed at.

Not run
-------

* Release 1.1's configuration was not signed off again in these runs. Its
  layout, flow run 28, was rebuilt byte for byte, and its slack was read
  again on it with ``--only slack`` (setup +11.6 ps, hold +3.4 ps, as in
  sign-off run 8).
* Sign-off's DRC drew one sample of its windows; no further draws were made
  for release 1.2.
* No gate-level simulation with delays was made of the new crossing.
