# Release 1.1 top archive

These files are the routed top level of release 1.1, as `make signoff`
wrote them in run 23 on commit d479617 (runs/lautoka_vsa_7_counters_eco.rst,
section "make signoff on a clean clone (run 23)"). Release 1.2 starts its
top from them and never rebuilds release 1.0 or replays the 1.1 ECO.

| File | Content |
|---|---|
| `lautoka_vsa_1_1.def.xz` | Routed top DEF (`6_final.def` of the top's `counters` variant) |
| `lautoka_vsa_1_1.sdc.xz` | The flow's constraints written with it (`6_final.sdc`) |
| `vsa_slice_1_1.lef` | The partition abstract that the top was routed against |
| `lautoka_vsa_scan_places.txt.xz` | The top's scan flip-flop places when its chains were stitched (release 1.0's global placement), which the scan shift check reads |
| `SHA256SUMS` | SHA-256 of each file as run 23 wrote it, before compression |

Run 23 started on commit 7ab7239 and was fast-forwarded once to d479617
during the top's detailed route, ahead of every step that read the changed
files. The top's sign-off of that run gave SIGNOFF PASS (31 checks, setup
+65.1 ps, hold +4.2 ps). `make archive-unpack` unpacks the files into
`build/lautoka_vsa/archive` and checks the hashes, and `make
archive-check-fault` shows that a DEF with one instance moved fails them.
The read-back database's DEF hashes to the archived one.
