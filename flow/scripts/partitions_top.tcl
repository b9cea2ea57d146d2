source [file join [file dirname [info script]] macro_plan_top.tcl]

foreach placement [macro_plan] {
  lassign $placement inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# The epoch manager counts the tracker's retired epochs in the cycle they arrive, so it is
# held in the west strip beside slice 0, below the tracker's west pins; left free, the
# limit registers drew it into the south band, 350 um from the tracker.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice0 [[lindex [slices_by_bank] 0] getBBox]
set tracker_box [[macros_of sdu_tracker] getBBox]
set region [odb::dbRegion_create $block epoch_manager]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$slice0 yMin] [expr { [$slice0 xMin] - round(1.08 * $dbu) }] [$tracker_box yMax]
set group [odb::dbGroup_create $region epoch_manager]
foreach inst [$block getInsts] {
  if { [string match u_epoch.* [$inst getName]] } {
    $group addInst $inst
  }
}

