# Releases of loure-tical

Each release is the commit named below. The repository marks releases in
this list only; it carries no git tag. A release is signed off when
`signoff run --release` ends `SIGNOFF PASS` on each of its revisions.

| Release | Commit | Logic (`ID`) | Revisions | Signed off by | Verdicts |
|---|---|---|---|---|---|
| 1.0 | 28a49b6 | 0x4C540100 | base `loure_tical` (`cor_*` on the east edge); ECO `loure_tical_eco` (`cor_*` on the north edge, I/O ECO on the routed base) | run 14, `make signoff` from a clean clone of 28a49b6 (runs/14_release_signoff.rst); `--release` on runs 12 and 13 | base: `SIGNOFF PASS loure_tical: 29 passed` (run 14), `--release` 30 passed (run 12's database); ECO: `SIGNOFF PASS loure_tical_eco: 30 passed` (run 14), `--release` 31 passed (run 13's database) |
| 1.1 | not released | 0x4C540101 | base (functional ECO on 1.0's routed base); north (I/O ECO on the 1.1 base) | run 17 (runs/17_release_1_1.rst), the ECO stages run as separate targets in the working tree, not from a clean clone | base: `SIGNOFF PASS loure_tical: 30 passed` (`--record`), `--release` `SIGNOFF PASS loure_tical: 31 passed`; north: `SIGNOFF FAIL loure_tical_eco: 29 passed; failed: slack` (-1.004 ns at ss, now a row in signoff/pending), so 1.1 is not released |

Release 1.0 databases, as built by run 14 and again by run 15 from a clean
clone (MD5 of 6_final.odb):

| Revision | MD5 |
|---|---|
| base | ac7bc1ae3fb9b0fa8ef41c56a3e72039 |
| ECO | e91c7ef9b789554ce8c1a74d93e2a42a |

Run 17's 1.1 databases (MD5 of 6_final.odb): base
be1ea1a5c469e09e6343101ab8069aa0 (signed off); north 36631dd796fcf800cf10c03fd9cc52a0 (not signed
off).

Commit e42db2b changes the timing repair of the 1.1 base so that the north
revision can meet its budgets. Run 20 (runs/20_repair_routing.rst) routed it
with the stages of commit 09f7473: the north revision then met its budget
(+0.156 ns from `adc_frame` at ss), but both revisions ended `SIGNOFF FAIL
... failed: electrical` (1.1 base with `--release`: 29 passed; 6_final.odb
MD5 3a7c0d19372b9f9aca1daaeeefbca242), from antenna diodes added after the
repair. Commit 6346cf0 restores the order of run 17 and has not been run to
sign-off, so the 1.1 row above still reads run 17.

The 1.0 RTL is kept in release/1.0/rtl, so that the 1.0 base can be built
again from any later commit (`make release-1.0-base`).
