# a signal net with a 20 um wire on M8, beside the sensor
set net [odb::dbNet_create $block bad_input_m8]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M8] ROUTED
set x [[[$block findInst u_sensor] getBBox] xMax]
set y [[[$block findInst u_sensor] getBBox] yMin]
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $dbu}] $y
$encoder end
