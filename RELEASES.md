# Releases of loure-tical

Each release is the commit named below. The repository marks releases in
this list only; it carries no git tag. A release is signed off when
`signoff run --release` ends `SIGNOFF PASS` on each of its revisions.

| Release | Commit | Logic (`ID`) | Revisions | Signed off by | Verdicts |
|---|---|---|---|---|---|
| 1.0 | 28a49b6 | 0x4C540100 | base `loure_tical` (`cor_*` on the east edge); ECO `loure_tical_eco` (`cor_*` on the north edge, I/O ECO on the routed base) | run 14, `make signoff` from a clean clone of 28a49b6 (runs/14_release_signoff.rst); `--release` on runs 12 and 13 | base: `SIGNOFF PASS loure_tical: 29 passed` (run 14), `--release` 30 passed (run 12's database); ECO: `SIGNOFF PASS loure_tical_eco: 30 passed` (run 14), `--release` 31 passed (run 13's database) |
| 1.1 | not released | 0x4C540101 | base (functional ECO on 1.0's routed base); north (I/O ECO on the 1.1 base) | not yet signed off; run 16 (runs/16_functional_eco.rst) made and routed the functional patch, and was recorded during its antenna repair | `equiv`, `rtl`, `frozen`, `gatesim`, `size`, `structure`, `crossings` passed on the patch's netlist (run 16); no whole sign-off run |

Release 1.0 databases, as built by run 14 and again by run 15 from a clean
clone (MD5 of 6_final.odb):

| Revision | MD5 |
|---|---|
| base | ac7bc1ae3fb9b0fa8ef41c56a3e72039 |
| ECO | e91c7ef9b789554ce8c1a74d93e2a42a |

The 1.0 RTL is kept in release/1.0/rtl, so that the 1.0 base can be built
again from any later commit (`make release-1.0-base`).
