# Hold repair of the global-route step, without padding
source $::env(HOLD_REPAIR_TCL)
