source flow/common/kit.tcl
source flow/common/stage_reports.tcl
overflow_gate $::env(GATE_REPORT) ROUTE_OVERFLOW_MOST
