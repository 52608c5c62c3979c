# layout settings of each speed grade (doc/plan.rst, "Speed grades"), passed to the
# layout sessions in their environment (flow_setting in flow/common/kit.tcl); the
# released grade keeps every default
TILE_GRADE_SETTINGS :=
TOP_GRADE_SETTINGS :=
GRADE_ROUTE_GATES :=

ifeq ($(GRADE),g1500)
# the released layout's tile outline, kept as it is rather than derived from the netlist
TILE_GRADE_SETTINGS += FLOW_CORE_SITES=884 FLOW_CORE_ROWS=354

# the top's corner where the west strip meets the spine: the APB logic that only
# the APB registers and ports feed stays in the APB fence, and the APB registers'
# scan enables get a buffer of their own there (runs/grade-1500.rst,
# "Global-route gate")
TOP_GRADE_SETTINGS += FENCE_CONES=apb:u_apb.*:apb_* SCAN_ENABLE_FENCE_BUFFERS=apb
# repeaters that the legalizer left outside the fences, far from their driver and
# loads, go back beside them in the ECO stage (more than 20 um off)
TOP_GRADE_SETTINGS += ECO_STRAY_LIMIT=20

# detailed routing starts only with global routing no worse than the released
# grade's: tracks over capacity before and after the repairs on global routes
TILE_GRADE_SETTINGS += ROUTE_OVERFLOW_MOST=1 ROUTE_REPAIR_OVERFLOW_MOST=1
TOP_GRADE_SETTINGS += ROUTE_OVERFLOW_MOST=46 ROUTE_REPAIR_OVERFLOW_MOST=32
# a gate that is missed lets detailed routing go on only while signoff/pending
# lists it for the level (flow.LEVEL:route_gate), as an open item; the key is
# the project's own, since the gate is no check of sign-off's
TILE_GRADE_SETTINGS += ROUTE_GATE_LEVEL=flow.rmu_tile_g1500
TOP_GRADE_SETTINGS += ROUTE_GATE_LEVEL=flow.rmu_g1500
GRADE_ROUTE_GATES := tile:route_congestion:1 tile:route_congestion_repair:1 \
  top:route_congestion:46 top:route_congestion_repair:32
else ifneq ($(GRADE),)
$(error GRADE is empty (the released grade) or g1500, not $(GRADE))
endif
