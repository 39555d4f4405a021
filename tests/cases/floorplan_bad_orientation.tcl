# context memory turned back to R0, so its pins face the south edge instead of the logic
set inst [[ord::get_db_block] findInst u_ctx/u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
