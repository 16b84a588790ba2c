Clock trunks beside the reserved M7 tracks
==========================================

The specification asks for clock trunks on M6 and M7 at twice the minimum spacing (64 nm), with a reserved M7 track counted as occupied by a chip route. Every third M7 track is reserved, so every free M7 track lies next to a reserved one, 32 nm edge to edge. The plan therefore drew vertical M7 trunk wires off the track grid, centred between two reserved tracks, on the premise that the kit's M7 has no on-grid rule. The kit's technology LEF does mark M7, like M2 to M6, with LEF58_RIGHTWAYONGRIDONLY.

Two layouts were compared (run 8, on the four-lane build):

============================================== ======================== ==================== =============================
trunk drawing                                  router's own checker     sign-off routing     project rule report
============================================== ======================== ==================== =============================
router, 64 nm rule on trunk nets, reserved     0 markers                pass                 1,546 M7 trunk pieces 32 nm
tracks blocked                                                                               from a reserved track
390 vertical trunk segments moved off grid to  381 markers, 265 of them fail                 0 near reserved tracks,
the centre between reserved tracks             RightWayOnGridOnly                            390 off grid
============================================== ======================== ==================== =============================

The router writes the M7 trunk wires with the default spacing, as its log says and keeps the 64 nm rule on the 4.75 mm of M6 trunk. The sign-off routing check holds nets with a non-default rule to the LEF's spacing, so it judges neither the 64 nm rule nor the on-grid rule. The other markers of the off-grid trial came from the edit itself, which did not clear the neighbouring free track.

The delivered layout keeps the router's on-grid trunk: off-grid wires break a rule of the kit that only the router's checker sees, while the 32 nm gap is the kit's legal minimum spacing and the project's manufacturability report flags every piece of it. The rule owners can accept the 32 nm gap on vertical trunk wires, reserve every fourth track instead (which leaves a free track 96 nm from each reserved one), or confirm that off-grid M7 is allowed. Until then the miss is listed in signoff/pending, and the review table carries it as finding R16.
