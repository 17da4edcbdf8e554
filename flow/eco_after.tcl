# Figures of an ECO round after its detailed routing, in a session of its
# own: the round's written database (CNR_ECO_OUT.odb) with its extraction
# (CNR_ECO_OUT_after.spef, flow/extract.tcl). The round's own session ended
# with signal 11 in its last report when it timed its routed result itself
# (second round on the layout of 0f9a33b, twice); the same database and
# extraction timed in a new session gave the same figures (setup +17.0 ps,
# hold -1.6 ps, no slew or capacitance miss) and hold report, and ended
# normally.

set eco_database $::env(CNR_ECO_OUT)
set eco_report_mode a
source [file join [file dirname [info script]] eco_timing.tcl]
eco_timing $::env(RESULTS_DIR)/${eco_out}_after.spef "after ECO" after
close $eco_report
