# layout settings of each speed grade (doc/plan.rst, "Speed grades"), passed to the
# layout sessions in their environment (flow_setting in flow/common/kit.tcl)
TILE_GRADE_SETTINGS :=
TOP_GRADE_SETTINGS :=
GRADE_ROUTE_GATES :=

# the tile outline of release 1.1, kept in both grades rather than derived from
# the netlist, so that the unit's outline, grid and bumps stay as released
TILE_GRADE_SETTINGS += FLOW_CORE_SITES=884 FLOW_CORE_ROWS=354

# detailed routing starts only with global routing no worse than the grade's in
# release 1.1: tracks over capacity before and after the repairs on global
# routes (runs/closure.rst, runs/grade-1500.rst, runs/power-recovery.rst). A gate that
# is missed lets detailed routing go on only while signoff/pending lists it for
# the level (flow.LEVEL:route_gate), as an open item; the key is the project's
# own, since the gate is no check of sign-off's.
TILE_GRADE_SETTINGS += ROUTE_GATE_LEVEL=flow.$(TILE_NAME)
TOP_GRADE_SETTINGS += ROUTE_GATE_LEVEL=flow.$(TOP_NAME)

# the released grade's tile of release 1.1 had one edge a track over capacity,
# before and after its repairs, beside its clock root buffer
ifeq ($(GRADE),)
TILE_GRADE_SETTINGS += ROUTE_OVERFLOW_MOST=1 ROUTE_REPAIR_OVERFLOW_MOST=1
TOP_GRADE_SETTINGS += ROUTE_OVERFLOW_MOST=46 ROUTE_REPAIR_OVERFLOW_MOST=32
# the mean clock arrival of release 1.1 (376.4, 262.7 and 198.9 ps at SS, TT and
# FF): the tree's first four levels in SLVT, its first inverter at size 5 and
# one delay buffer at its root in the ECO stage (runs/power-recovery.rst, "Mean
# clock arrival")
TOP_GRADE_SETTINGS += CLOCK_ROOT_FLAVOR=SL CLOCK_ROOT_LEVELS=4 CLOCK_ROOT_DELAY=BUFx6f_ASAP7_75t_SL \
  CLOCK_ROOT_FIRST=INVx5_ASAP7_75t_SL
GRADE_ROUTE_GATES := tile:route_congestion:1 tile:route_congestion_repair:1 \
  top:route_congestion:46 top:route_congestion_repair:32
else ifeq ($(GRADE),g1500)

# the top's corner where the west strip meets the spine: the APB logic that only
# the APB registers and ports feed stays in the APB fence, and the APB registers'
# scan enables get a buffer of their own there (runs/grade-1500.rst,
# "Global-route gate")
TOP_GRADE_SETTINGS += FENCE_CONES=apb:u_apb.*:apb_* SCAN_ENABLE_FENCE_BUFFERS=apb
# repeaters that the legalizer left outside the fences, far from their driver and
# loads, go back beside them in the ECO stage (more than 20 um off)
TOP_GRADE_SETTINGS += ECO_STRAY_LIMIT=20

TILE_GRADE_SETTINGS += ROUTE_OVERFLOW_MOST=0 ROUTE_REPAIR_OVERFLOW_MOST=0
TOP_GRADE_SETTINGS += ROUTE_OVERFLOW_MOST=40 ROUTE_REPAIR_OVERFLOW_MOST=22
# the mean clock arrival of release 1.1 (398.2, 280.6 and 214.9 ps at SS, TT and
# FF): the tree's first three levels in LVT and two delay buffers at its root
TOP_GRADE_SETTINGS += CLOCK_ROOT_FLAVOR=L CLOCK_ROOT_LEVELS=3 "CLOCK_ROOT_DELAY=BUFx5_ASAP7_75t_SL BUFx3_ASAP7_75t_SL"
GRADE_ROUTE_GATES := tile:route_congestion:0 tile:route_congestion_repair:0 \
  top:route_congestion:40 top:route_congestion_repair:22
else
$(error GRADE is empty (the released grade) or g1500, not $(GRADE))
endif
