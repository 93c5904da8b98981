# Routing of the recovered revisions

# Route, repair setup and hold as the derivative does
source $::env(RECOVERED_SCRIPTS)/revision_repair.tcl
source $::env(RECOVERED_SCRIPTS)/route.tcl
