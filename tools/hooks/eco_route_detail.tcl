# Antennas on the changed nets are cured by bridges alone, since the router's other cures add cells
lappend route_args -bridge_antennas
