# Global route hook at the top, used as POST_GLOBAL_ROUTE_TCL: the M8 blockage of
# flow/htm_home/grt_pre.tcl leaves the database once the guides exist.
odb::dbObstruction_destroy $::home_m8_blockage
utl::info FLW 961 "M8 blockage removed after global route"
