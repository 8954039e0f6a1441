set view_part database
source scripts/view_check.tcl
set database $views/$top.odb
need_files $database

# OPEN
read_cleanly [file tail $database] {
    read_db $database
}

# CONTENT
check_routed_design [file tail $database]

finish
