# Functional constraints with the port drivers that the hand-off models leave out

unset -nocomplain ::flow_views
source constraints/vlsu_func.sdc
