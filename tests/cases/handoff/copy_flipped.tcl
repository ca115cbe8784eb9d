# ----------------------------------------------------------------------
# copy_flipped.tcl            South-east partition copy placed MX
# ----------------------------------------------------------------------
# u_slice3 keeps its place but is mirrored about the x axis only, so its
# pins face away from the spine. A fixed instance can't be turned, so it
# is released first.
set inst [$block findInst u_slice3]
$inst setPlacementStatus PLACED
$inst setOrient MX
