source [file join [file dirname [info script]] load.tcl]
read_db [file join $build_dir place.odb]
write_def [file join $build_dir place.def]
