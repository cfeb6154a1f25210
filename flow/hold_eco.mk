# Release 1.1: the hold ECO on release 1.0's routed database. It reads
# build/flow/final.odb and build/flow/final.spef, which make gds builds, and
# writes to build/hold_eco alone, so the frozen flow's stages and keys stay
# as they are.
eco_build := build/hold_eco
eco_threads := 8
eco_openroad := openroad -no_init -exit -threads $(eco_threads)
eco_libraries := views/rflink_phy_ss.lib views/rflink_phy_ff.lib
eco_constraints := constraints/func.sdc constraints/func_scan.sdc constraints/func_reset_outputs.sdc constraints/shift.sdc
eco_modes := func shift
eco_corners := ff ss

# keyed on the content of the inputs, as the flow's stages are
define eco_key
$(eco_build)/$(1).key: $(2) flow-force
	@mkdir -p $(eco_build)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

# slack tables: every endpoint under a bound, one mode and corner a session,
# on a layout and its parasitics (flow/hold_eco_slack.tcl); arguments:
# folder, mode, corner, database, parasitics
define eco_table
$(eval $(call eco_key,$(1)_$(2)_$(3),$(4) $(5) flow/hold_eco_slack.tcl flow/corner_libraries.tcl $(eco_libraries) $(eco_constraints)))

$(eco_build)/$(1)/$(2)_$(3).tsv: $(eco_build)/$(1)_$(2)_$(3).key
	@mkdir -p $(eco_build)/$(1)
	HOLD_ECO_MODE=$(2) HOLD_ECO_CORNER=$(3) HOLD_ECO_DB=$(4) HOLD_ECO_SPEF=$(5) HOLD_ECO_LIMIT_PS=50 \
	  HOLD_ECO_TABLE=$(eco_build)/$(1)/$(2)_$(3).tsv $(eco_openroad) -log $(eco_build)/$(1)/$(2)_$(3).log flow/hold_eco_slack.tcl
endef
eco_tables = $(foreach mode,$(eco_modes),$(foreach corner,$(eco_corners),$(eco_build)/$(1)/$(mode)_$(corner).tsv))
eco_all_tables = $(foreach mode,$(eco_modes),$(foreach corner,$(eco_corners),\
  $(eval $(call eco_table,$(1),$(mode),$(corner),$(2),$(3)))))

# extraction of a database into a SPEF; arguments: name, database, SPEF
define eco_spef
$(eval $(call eco_key,$(1),$(2) flow/hold_eco.tcl flow/extraction.tcl))

$(3): $(eco_build)/$(1).key
	HOLD_ECO_STEP=spef HOLD_ECO_DB=$(2) HOLD_ECO_SPEF_OUT=$(3) $(eco_openroad) -log $(3:.spef=_spef.log) flow/hold_eco.tcl
endef

# A round: delay cells beside the sinks of the endpoints that the previous
# tables list, and the route, with the router's retry; then its extraction
# and tables, which the next round reads. Arguments: round, the database and
# the tables that it starts from.
define eco_round
$(eval $(call eco_key,round$(1)_edit,$(2) $(addprefix $(3)/,func_ff.tsv shift_ff.tsv func_ss.tsv) \
  flow/hold_eco.tcl flow/hold_eco_route.tcl flow/libraries.tcl views/rflink_phy.lef))

$(eco_build)/round$(1)/routed.odb: $(eco_build)/round$(1)_edit.key
	@mkdir -p $(eco_build)/round$(1)
	rm -f $$@
	HOLD_ECO_STEP=edit HOLD_ECO_ROUND=$(1) $(eco_openroad) -log $(eco_build)/round$(1)/edit.log flow/hold_eco.tcl; status=$$$$?; \
	for retry in 1 2 3; do \
	  [ $$$$status -eq 3 ] || break; \
	  HOLD_ECO_ROUND=$(1) HOLD_ECO_RETRY=$$$$retry $(eco_openroad) -log $(eco_build)/round$(1)/route_retry$$$$retry.log \
	    flow/hold_eco_route.tcl; status=$$$$?; \
	done; \
	exit $$$$status

$(eval $(call eco_spef,round$(1)_spef,$(eco_build)/round$(1)/routed.odb,$(eco_build)/round$(1)/routed.spef))
$(call eco_all_tables,round$(1),$(eco_build)/round$(1)/routed.odb,$(eco_build)/round$(1)/routed.spef)
endef

# Three rounds: the first on release 1.0, the others on the endpoints that
# the reroute of the one before left under the pick bound; a round with
# nothing left passes its database on.
eco_last_round := 3
$(call eco_all_tables,before,$(flow_build)/final.odb,$(flow_build)/final.spef)
$(eval $(call eco_round,1,$(flow_build)/final.odb,$(eco_build)/before))
$(eval $(call eco_round,2,$(eco_build)/round1/routed.odb,$(eco_build)/round1))
$(eval $(call eco_round,3,$(eco_build)/round2/routed.odb,$(eco_build)/round2))

# fill, final database, DEF and netlist; parasitics; GDS; the tables after
$(eval $(call eco_key,fill,$(eco_build)/round$(eco_last_round)/routed.odb flow/hold_eco.tcl))

$(eco_build)/final.odb $(eco_build)/final.def $(eco_build)/final.v &: $(eco_build)/fill.key
	HOLD_ECO_STEP=fill HOLD_ECO_ROUND=$(eco_last_round) $(eco_openroad) -log $(eco_build)/fill.log flow/hold_eco.tcl

$(eval $(call eco_spef,final_spef,$(eco_build)/final.odb,$(eco_build)/final.spef))
$(call eco_all_tables,after,$(eco_build)/final.odb,$(eco_build)/final.spef)

$(eco_build)/final.gds: $(eco_build)/final.def flow/gds.py views/rflink_phy.lef
	$(PYTHON_EXE) flow/gds.py pasodoble_feq $(eco_build)/final.def $@

.PHONY: hold-eco hold-eco-tables hold-eco-check hold-eco-check-fails
hold-eco: $(eco_build)/final.gds $(eco_build)/final.spef
hold-eco-tables: $(call eco_tables,before) $(call eco_tables,after)

# the ECO's own reading of its result against the targets of release 1.1,
# and the same check failing on release 1.0's tables
hold-eco-check: $(call eco_tables,after)
	HOLD_ECO_TABLES='$^' tclsh flow/hold_eco_check.tcl

hold-eco-check-fails: $(call eco_tables,before)
	if HOLD_ECO_TABLES='$^' tclsh flow/hold_eco_check.tcl > $(eco_build)/check_before.log; then \
	  echo "the hold ECO check passed release 1.0"; exit 1; fi
	tail -1 $(eco_build)/check_before.log
