# Releases of loure-tical

Each release is the commit named below. The repository marks releases in
this list only; it carries no git tag. A release is signed off when
`signoff run --release` ends `SIGNOFF PASS` on each of its revisions.

| Release | Commit | Logic (`ID`) | Revisions | Signed off by | Verdicts |
|---|---|---|---|---|---|
| 1.0 | 28a49b6 | 0x4C540100 | base `loure_tical` (`cor_*` on the east edge); ECO `loure_tical_eco` (`cor_*` on the north edge, I/O ECO on the routed base) | run 14, `make signoff` from a clean clone of 28a49b6 (runs/14_release_signoff.rst); `--release` on runs 12 and 13 | base: `SIGNOFF PASS loure_tical: 29 passed` (run 14), `--release` 30 passed (run 12's database); ECO: `SIGNOFF PASS loure_tical_eco: 30 passed` (run 14), `--release` 31 passed (run 13's database) |
| 1.1 | f5eb4ec | 0x4C540101 | base `loure_tical` (functional ECO on 1.0's routed base); north `loure_tical_eco` (I/O ECO on the 1.1 base) | run 22 (runs/22_release_1_1.rst): the ECO stages of commit f5eb4ec run as separate targets and stage calls on run 21's first routing, not from a clean clone | base: `SIGNOFF PASS loure_tical: 30 passed` (`--record`), `--release` `SIGNOFF PASS loure_tical: 31 passed`; north: `SIGNOFF PASS loure_tical_eco: 30 passed` (`--record`), `--release` `SIGNOFF PASS loure_tical_eco: 31 passed` |
| 1.1.1 | 7ca68a2 | 0x4C540101 | the 1.1 logic and netlist, with the layout that `make signoff` builds at 7ca68a2: base `loure_tical` (functional ECO on 1.0's routed base), north `loure_tical_eco` (I/O ECO on that base) | run 28 (runs/28_clean_signoff.rst): `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 5cd9a76, whose flow files equal that commit's; then `--release` on each database | base: `SIGNOFF PASS loure_tical: 30 passed` (`--record`), `--release` `SIGNOFF PASS loure_tical: 31 passed`; north: `SIGNOFF PASS loure_tical_eco: 30 passed` (`--record`), `--release` `SIGNOFF PASS loure_tical_eco: 31 passed` |

Release 1.0 databases, as built by run 14 and again by run 15 from a clean
clone (MD5 of 6_final.odb):

| Revision | MD5 |
|---|---|
| base | ac7bc1ae3fb9b0fa8ef41c56a3e72039 |
| ECO | e91c7ef9b789554ce8c1a74d93e2a42a |

Release 1.1 databases, as built by run 22 (MD5 of 6_final.odb):

| Revision | MD5 |
|---|---|
| base | a024d42c562770432a5e3acab26af9ad |
| north | 230f8df6384abf7352cc0dbee72d4984 |

Release 1.1.1 databases, as built by run 28 (MD5 of 6_final.odb):

| Revision | MD5 |
|---|---|
| base | 89b89e1dead31939ff45dd40ad7deeff |
| north | 88a3b75930e6a88186154c11d90251e8 |

Release 1.1.1 changes no logic, netlist, constraint, pin or register:
it is release 1.1 with the layout that the flow after commit 410fda6
builds, so that one `make signoff` from a clean clone rebuilds the
released databases. Run 28's `make signoff` exited 2: three steps of the
north target (`sram-slew`, `views-eco`, `views-check-eco`) failed because
a second sign-off run, started by mistake, emptied their parasitics folder
under them; they ran again afterwards as targets on the same database
(runs/28_clean_signoff.rst, section 6). Run 29 (runs/29_clean_signoff.rst),
`make signoff` from a clean clone of commit c73d298, rebuilt both 1.1.1
databases byte-identical (the MD5s above) and exited 0 after 5 h 51 min, with
both sign-off runs ending `SIGNOFF PASS` (31 passed each, comparing with
run 28's figures) and every own check and view check passing.

Run 17's 1.1 databases (MD5 of 6_final.odb): base
be1ea1a5c469e09e6343101ab8069aa0 (signed off); north 36631dd796fcf800cf10c03fd9cc52a0 (not signed
off). They are not release 1.1.

Runs 18 to 21 (runs/18_north_budget.rst, runs/20_repair_routing.rst) led
to release 1.1 without making it: run 20's database met the north budget
but failed `electrical` (6_final.odb MD5 3a7c0d19372b9f9aca1daaeeefbca242),
and run 21 was stopped in the repair's routing. Commits after f5eb4ec up
to c6275e3 change records and documents only. Commit b5eaac0 changes the
functional ECO's first routing (the touched nets keep the global router's
guides), and commit 410fda6 routes again the nets that it leaves far out
and lets the timing repair step base gates over their slew and capacitance
limits, so the flow at b5eaac0 and later builds a 1.1 layout that differs
from release 1.1's databases above; the RTL, the netlist and the
constraints are unchanged. Run 25 (runs/24_far_nets.rst) took such a layout
to both revisions passing `signoff run` without `--record` or `--release`;
it is not a release.

The 1.0 RTL is kept in release/1.0/rtl, so that the 1.0 base can be built
again from any later commit (`make release-1.0-base`).
