# a signal net with an M4 wire straight across the sensor
set net [odb::dbNet_create $block bad_input_over_sensor]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M4] ROUTED
set box [[$block findInst u_sensor] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
$encoder addPoint [expr {[$box xMin] - 10 * $dbu}] $y
$encoder addPoint [expr {[$box xMax] + 10 * $dbu}] $y
$encoder end
