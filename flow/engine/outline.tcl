# OUTLINE
source [file join [file dirname [info script]] plan.tcl]
plan::derive
plan::report

set ::env(DIE_AREA) $plan::die
set ::env(CORE_AREA) $plan::core
