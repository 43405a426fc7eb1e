# RELEASE 2.0: THE 1000 MHZ GRADE
# Release 1.1's function (rtl/ and tb/ with the patches in eco/, and the
# grade's own RTL patches in grade_1000/, if any) built by the released flow at
# a 1000 ps period into build/grade_1000, as a drop-in for release 1.0's slot.
#
#   make grade               the grade from its patched sources to the GDS
#   make grade-signoff       its whole sign-off and the project's own checks
#
# The grade's settings, each set here once with its reason, reach the flow as
# variables of the recursive make; the released flow's defaults stay release
# 1.0's, which rebuilds unchanged.

G = build/grade_1000
G_SOURCES = $(G)/src
G_RTL = $(addprefix $(G_SOURCES)/,$(RTL_FILES))
G_CONFIG = signoff/ulladulla_1000.toml
G_PATCHES = $(sort $(wildcard grade_1000/*.patch))

# THE GRADE'S SETTINGS
# The period.
G_PERIOD = 1000

# Useful skew at the clock gates (flow/cts.tcl), as offsets in ps from the mean
# register arrival at the slow corner. Release 1.1's routed layout timed at
# 1000 ps (run grade-timing-1) fails setup on paths into these groups, while
# the paths that leave them have room:
#   booth stage 1: -51.4 ps from u_issue.tracker_writes (160 endpoints); paths
#     out of stage 1 have +253.7 ps at worst
#   booth operands (multiplicand): -18.0 ps from u_bank_control.rotation_start;
#     they feed stage 1 only
#   L2 request data: u_l2_data_gate clocks only l2_data_q, the 256 registers
#     of l2_request_data, so its +15 ps relieves no failing path. The path
#     that was meant, rotation_start to the l2_response_data registers
#     (-16.3 ps), is on the ungated clock and was closed by repair. Aim this
#     entry at the response registers, or drop it, if the grade is laid out again.
#   accumulator addend: -6.2 ps from rotation_start; accumulator paths out of
#     it have +23.3 ps
# Reaching +40 ps takes more than the three rounds of trim buffers.
G_GATE_TARGETS = u_booth_array.stage_1_gate.gate 40 u_booth_array.operand_gate.gate 25 \
	u_bank_control.u_l2_data_gate.gate 15 u_accumulator.addend_gate.gate 10
G_TRIM_ROUNDS = 6

# The spare cells at release 1.0's places (flow/spares.tcl), so that a
# metal-only change drawn for one release applies to the other. Legalized on
# their own in the grade's placement, 282 of the 484 came out elsewhere.
# Release 1.0's spare cells stand where its final database has them from its
# clock tree stage on (scripts/spare_places.tcl: all 484 of build/flow/cts.odb
# as in build/flow/final.odb, while 23 tie cells of placed.odb move in the
# tree stage's legalization), so the grade reads them from the tree stage's
# database and can be placed while release 1.0 routes. The check of the
# grade's final layout compares it with release 1.0's final database.
G_SPARE_PLACES = $(BUILD)/cts.odb
G_SPARE_REFERENCE = $(BUILD)/final.odb

G_MAKE = $(MAKE) --no-print-directory BUILD=$(G) CLOCK_PERIOD_PS=$(G_PERIOD) RTL_FILES="$(G_RTL)" \
	CTS_GATE_TARGETS="$(G_GATE_TARGETS)" CTS_TRIM_ROUNDS=$(G_TRIM_ROUNDS) SPARE_PLACES_DB=$(G_SPARE_PLACES)

.PHONY: grade grade-sources grade-synth grade-place grade-signoff grade-function grade-timing-1p1

grade-sources: $(G_SOURCES)/applied

# Copies of rtl/ and tb/ with release 1.1's patches and then the grade's own.
$(G_SOURCES)/applied: $(RTL_FILES) $(wildcard tb/*.sv) eco/rtl.patch eco/tb.patch $(G_PATCHES)
	rm -rf $(G_SOURCES)
	mkdir -p $(G_SOURCES)
	cp -r rtl tb $(G_SOURCES)/
	patch --no-backup-if-mismatch -p1 -d $(G_SOURCES) < eco/rtl.patch
	patch --no-backup-if-mismatch -p1 -d $(G_SOURCES) < eco/tb.patch
	for p in $(G_PATCHES); do patch --no-backup-if-mismatch -p1 -d $(G_SOURCES) < $$p || exit 1; done
	touch $@

grade-synth: $(G_SOURCES)/applied
	$(G_MAKE) synth

grade-place: $(G_SOURCES)/applied
	$(G_MAKE) place

# The grade up to its clock tree needs release 1.0's tree stage for the spare
# places; its route waits for release 1.0's final database, so that two detailed
# routes or ECOs never run at once (make signoff builds both side by side).
.PHONY: grade-front
grade-front: $(G_SOURCES)/applied $(G_SPARE_PLACES)
	$(G_MAKE) cts

grade: grade-front $(BUILD)/final.odb
	$(G_MAKE) final

# One stage of the released flow for the grade, as make grade-stage-cts.
grade-stage-%: $(G_SOURCES)/applied
	$(G_MAKE) $*

# The grade's lock and design checks, for CI, and its bench and mutants as
# well once the grade has RTL patches of its own (without them its RTL and
# bench are release 1.1's, which CI runs in reset-check-function).
G_FUNCTION_CHECKS = lock,design$(if $(G_PATCHES),$(comma)bench$(comma)mutants)
comma = ,

grade-function: $(G_SOURCES)/applied
	signoff run $(G_CONFIG) --only $(G_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/grade_function

# HAND-OFF VIEWS
# The released view rules, on the grade's database, into build/grade_1000/views.
G_VIEWS = $(G)/views
G_HEADER = sed -i '1s/make views/make grade-views/'

.PHONY: grade-views grade-views-commit grade-checks grade-picture grade-read-views

# After the grade's final database, never beside its route: a recursive make of
# the views alongside make grade would build the same stages twice at once.
grade-views: grade
	$(G_MAKE) views
	$(G_HEADER) $(G_VIEWS)/ulladulla.lef $(addprefix $(G_VIEWS)/,$(VIEW_MODELS))

grade-views-commit: grade-views
	mkdir -p views/grade_1000
	cp $(G_VIEWS)/ulladulla.lef $(addprefix $(G_VIEWS)/,$(VIEW_MODELS)) views/grade_1000/

# SIGN-OFF AND CHECKS
# The project's own checks read the grade's layout: scan chains and their
# balance, scan shift, four-state reset, SLVT share, the bus plan at the
# grade's period (doc/bus_plan_1000.rst), and the floorplan check on the
# legalized placement (on the final database the fill cells count as used
# area, and it fails utilization at 95.1%).
grade-signoff: grade grade-views
	signoff run $(G_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory grade-checks

grade-checks: $(G_SOURCES)/applied
	$(MAKE) --no-print-directory -f scripts/checks.mk checks BUILD=$(G) CLOCK_PERIOD_PS=$(G_PERIOD) \
	  BUS_OUTPUT=doc/bus_plan_1000.rst
	$(G_MAKE) check-floorplan CHECKED_DB=$(G)/placed.odb
	$(MAKE) --no-print-directory grade-spare-places grade-spare-places-bad

# The spare cells of the grade's final layout must stand where release 1.0's
# do; the globally placed database, which has none yet, must fail.
.PHONY: grade-spare-places grade-spare-places-bad
grade-spare-places: $(G)/final.odb $(G_SPARE_REFERENCE) scripts/spare_places.tcl
	SPARE_DB=$(G)/final.odb SPARE_REFERENCE=$(G_SPARE_REFERENCE) openroad -no_init -no_splash -exit scripts/spare_places.tcl \
	  2>&1 | tee $(G)/logs/spare_places.log

grade-spare-places-bad: $(G)/global.odb scripts/spare_places.tcl
	@if SPARE_DB=$(G)/global.odb SPARE_REFERENCE=$(G_SPARE_REFERENCE) openroad -no_init -no_splash -exit scripts/spare_places.tcl \
	  > $(G)/logs/spare_places_bad.log 2>&1; then echo "spare places: passed a layout without spare cells"; exit 1; fi; \
	grep -qF "spare cells differ" $(G)/logs/spare_places_bad.log || { echo "spare places: failed without its verdict"; exit 1; }; \
	echo "spare places: the globally placed database was rejected as expected (spare cells differ)"

# INTEGRATION TABLES AND PICTURE
grade-read-views: views/grade_1000/ulladulla.lef $(addprefix views/grade_1000/,$(VIEW_MODELS))
	READ_DIR=views/grade_1000 READ_REPORTS=$(G_VIEWS) READ_TABLE=doc/integration_model_1000.rst \
	  FLOW_BUILD=$(G) FLOW_VARS=$(abspath $(G))/orfs/objects/asap7/ulladulla/base/vars.tcl CLOCK_PERIOD_PS=$(G_PERIOD) \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit scripts/read_views.tcl 2>&1 | tee $(G)/logs/read_views.log
	sed -i '1s/make read-views from the committed LEF/make grade-read-views from the committed 1000 MHz grade LEF/' \
	  doc/integration_model_1000.rst

grade-picture: $(G)/final.odb
	LAYOUT_DB=$< LAYOUT_TSV=$(G)/layout.tsv openroad -no_init -no_splash -exit scripts/dump_layout.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(G)/layout.tsv runs/grade_1000.png --width 600
