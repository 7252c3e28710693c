================================================
Run 03: Bank stall cascade in the pipeline model
================================================

The slice pipeline model (model/murphi/genet_slice_pipeline.m) was run
against the plan's stall rule: a write in WB to the bank that EV reads
holds EV and earlier stages for one cycle. It passed every data check
but showed that the hold leaves a bubble in RD. With the bubble between
two tiles of one record, the tile in WB is two tiles ahead of EV and
in EV's bank, so every replacing tile stalls the next one.

A bench of slice 0 alone, with every tile replacing, measured the
tiles per cycle below before and after the fix.

================================================================  ======  ======
Sequence                                                          Before  After
================================================================  ======  ======
tile (1,0), tile (0,0), 16-tile row                               0.546   0.817
tile (1,0), record with no own tile, 16-tile row                  0.516   0.772
tile (1,0), record with no own tile, 8 x 8 box                    0.505   0.928
back-to-back 2 x 2 boxes                                          0.993   0.993
================================================================  ======  ======

Three rules were compared on the workload. Holding a second cycle after
every stall cost 39 cycles of 13,151, and holding it whenever RD held
the tile before EV's cost 27. The rule taken holds the second cycle
only on a stall against the tile two ahead in EV's own record, and cost
none. The workload and peak figures stayed at 3.820 and 3.992. The
model passed with 513,400 states, and the old rule fails its new check
"bank stall repeats at the next tile".

Unchecked. No bench test sees the rule, because pairs and their order
are the same under both rules and STALLS is timing-dependent.
