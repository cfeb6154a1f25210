handoff_build := $(own_build)/handoff
handoff_threads := 4
handoff_openroad := openroad -no_init -exit -threads $(handoff_threads)
handoff_final := $(final_build)/final.odb
handoff_corners := ss tt ff

# the database's own top module, which every view renames to handoff_name
handoff_top := pasodoble_feq

# Keyed on the content of the inputs, as the flow's stages are. The finished
# database is read as it stands and is not a prerequisite, so that the
# hand-off never starts the flow again; make gds builds it.
define handoff_key
$(handoff_build)/$(1).key: $(filter-out $(final_build)/%,$(2)) flow-force
	@mkdir -p $(handoff_build)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

# routed and filled layout
$(eval $(call handoff_key,gds,$(final_build)/final.gds flow/handoff_gds.py,$(handoff_name)))

$(handoff_build)/$(handoff_name).gds: $(handoff_build)/gds.key
	$(python) flow/handoff_gds.py $(final_build)/final.gds $(handoff_name) $@

# scan netlist and the chains as the tester shifts them
$(eval $(call handoff_key,chains,$(handoff_final) flow/handoff_chains.tcl flow/final_paths.tcl,$(handoff_name)))

$(handoff_build)/$(handoff_name).v $(handoff_build)/$(handoff_name).chains &: $(handoff_build)/chains.key
	$(handoff_openroad) -log $(handoff_build)/chains.log flow/handoff_chains.tcl

# abstract with the PHY keep-out, and the part of the keep-out past the die
handoff_abstract := $(addprefix $(handoff_build)/$(handoff_name),.lef _keepout.txt _keepout.tcl)

$(eval $(call handoff_key,abstract,$(handoff_final) flow/handoff_abstract.tcl flow/final_paths.tcl,$(handoff_name)))

$(handoff_abstract) &: $(handoff_build)/abstract.key
	$(handoff_openroad) -log $(handoff_build)/abstract.log flow/handoff_abstract.tcl

# Timing models of the func mode, one corner a session, without on-chip
# variation. A driving cell or a load at the ports would be counted into
# every arc and again by the chip, so the models are written from a copy of
# func.sdc without them and without its derates, at the input transitions
# that its driving cells give, which an earlier session measures.
# write_timing_model keeps only the late path of each arc, so the early model
# of a corner is written in a session on copies of the cell libraries with
# early pin capacitances. The copies stay in the build folder.
$(handoff_build)/func_model.sdc: constraints/func.sdc flow/handoff.mk
	@mkdir -p $(handoff_build)
	grep -v -e '^set_driving_cell ' -e '^set_load ' -e '^set_timing_derate ' $< > $@

handoff_model_inputs := $(handoff_final) $(final_build)/final.spef $(handoff_build)/func_model.sdc \
  flow/handoff_model.tcl flow/handoff_libraries.tcl flow/final_paths.tcl constraints/func_reset_outputs.sdc

define handoff_model
$(eval $(call handoff_key,transitions_$(1),$(handoff_final) $(final_build)/final.spef constraints/func.sdc \
  flow/handoff_transitions.tcl flow/handoff_libraries.tcl flow/final_paths.tcl views/rflink_phy_$(1).lib,$(handoff_name)))

$(handoff_build)/$(handoff_name)_$(1)_transitions.sdc: $(handoff_build)/transitions_$(1).key
	MODEL_CORNER=$(1) $(handoff_openroad) -log $(handoff_build)/transitions_$(1).log flow/handoff_transitions.tcl

$(eval $(call handoff_key,model_$(1),$(handoff_model_inputs) views/rflink_phy_$(1).lib \
  $(handoff_build)/$(handoff_name)_$(1)_transitions.sdc,$(handoff_name)))

$(handoff_build)/$(handoff_name)_$(1).lib: $(handoff_build)/model_$(1).key
	MODEL_CORNER=$(1) MODEL_PATHS=late $(handoff_openroad) -log $(handoff_build)/model_$(1).log flow/handoff_model.tcl

$(eval $(call handoff_key,early_libraries_$(1),flow/handoff_early_libraries.tcl flow/handoff_libraries.tcl))

$(handoff_build)/early_libraries_$(1)/libraries.tcl: $(handoff_build)/early_libraries_$(1).key
	rm -rf $(handoff_build)/early_libraries_$(1)
	tclsh flow/handoff_early_libraries.tcl $(1) $(handoff_build)/early_libraries_$(1)

$(eval $(call handoff_key,model_$(1)_early,$(handoff_model_inputs) views/rflink_phy_$(1).lib \
  $(handoff_build)/$(handoff_name)_$(1)_transitions.sdc flow/handoff_early_libraries.tcl $(handoff_build)/$(handoff_name)_$(1).lib,$(handoff_name)))

$(handoff_build)/$(handoff_name)_$(1)_early.lib: $(handoff_build)/model_$(1)_early.key $(handoff_build)/early_libraries_$(1)/libraries.tcl \
  $(handoff_build)/$(handoff_name)_$(1).lib
	MODEL_CORNER=$(1) MODEL_PATHS=early $(handoff_openroad) -log $(handoff_build)/model_$(1)_early.log flow/handoff_model.tcl
endef
$(foreach corner,$(handoff_corners),$(eval $(call handoff_model,$(corner))))

# The kit has one set of extraction rules, so the slow and the fast corner
# share the final extraction. The design name is the one line changed.
$(eval $(call handoff_key,spef,$(final_build)/final.spef,$(handoff_name)))

$(handoff_build)/$(handoff_name)_slow.spef $(handoff_build)/$(handoff_name)_fast.spef: $(handoff_build)/spef.key
	sed '0,/^\*DESIGN /s/^\*DESIGN .*/*DESIGN "$(handoff_name)"/' $(final_build)/final.spef > $@
	grep -m1 -q '^\*DESIGN "$(handoff_name)"$$' $@ || { rm $@; echo "$(final_build)/final.spef has no design line"; exit 1; }

# constraints by mode, and the PHY's views
$(handoff_build)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(handoff_build)/rflink_phy/%: views/%
	@mkdir -p $(dir $@)
	cp $< $@

$(handoff_build)/rflink_phy/rflink_phy.sv: tb/rflink_phy.sv
	@mkdir -p $(dir $@)
	cp $< $@

handoff_files := $(addprefix $(handoff_build)/$(handoff_name),.gds .v .chains _slow.spef _fast.spef) $(handoff_abstract) \
  $(foreach corner,$(handoff_corners),$(handoff_build)/$(handoff_name)_$(corner).lib $(handoff_build)/$(handoff_name)_$(corner)_early.lib) \
  $(patsubst constraints/%,$(handoff_build)/constraints/%,$(wildcard constraints/*.sdc)) \
  $(patsubst views/%,$(handoff_build)/rflink_phy/%,$(flow_views) views/rflink_phy_tt.lib) $(handoff_build)/rflink_phy/rflink_phy.sv

.PHONY: handoff phy-views abstract-check abstract-check-fails timing-model-check timing-model-check-fails
handoff: $(handoff_files) phy-views

# PHY views from their generator, for sign-off to hold the committed ones to
phy_views_build := build/phy_views

phy-views: views/gen_phy_views.py
	$(python) views/gen_phy_views.py $(phy_views_build)

# abstract against the final database, and the same check failing on a copy
# with two east pins swapped, on one with the M5 keep-out shrunk and, where
# the views are renamed, on one whose macro keeps the database's top name
abstract_spoils := order keepout $(if $(filter-out $(handoff_top),$(handoff_name)),name)

abstract-check: $(handoff_abstract)
	ABSTRACT_DIR=$(handoff_build) FINAL_ODB=$(handoff_final) $(handoff_openroad) flow/check_abstract.tcl

abstract-check-fails: $(handoff_abstract)
	for spoil in $(abstract_spoils); do \
	  tclsh flow/abstract_spoil.tcl $$spoil $(handoff_build) $(handoff_build)/spoiled_$$spoil $(handoff_top) || exit 1; \
	  ABSTRACT_DIR=$(handoff_build)/spoiled_$$spoil FINAL_ODB=$(handoff_final) \
	    $(handoff_openroad) flow/check_abstract.tcl > $(handoff_build)/spoiled_$$spoil/check.log 2>&1; \
	  grep -E '^(FAIL|check_abstract)' $(handoff_build)/spoiled_$$spoil/check.log; \
	  grep -q '^check_abstract: FAIL' $(handoff_build)/spoiled_$$spoil/check.log || \
	    { echo "the abstract check did not fail on a spoiled abstract ($$spoil)"; exit 1; }; \
	done

# port paths of the late and early models in a wrapper against flat timing,
# SS and FF, and the SS models failing against flat timing at FF
timing_check_build := $(handoff_build)/timing_check
timing_check = CHECK_SIDE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$(timing_check_build) FLAT_FIGURES=$(timing_check_build)/flat_$(3).txt
timing_check_corners := ss ff

define timing_flat
$(eval $(call handoff_key,timing_flat_$(1),$(handoff_final) $(final_build)/final.spef constraints/func.sdc views/rflink_phy_$(1).lib \
  flow/timing_model_check.tcl flow/handoff_libraries.tcl flow/final_paths.tcl constraints/func_reset_outputs.sdc))

$(timing_check_build)/flat_$(1).txt: $(handoff_build)/timing_flat_$(1).key
	@mkdir -p $(timing_check_build)
	$(call timing_check,flat,$(1),$(1)) $(handoff_openroad) -log $(timing_check_build)/flat_$(1).log flow/timing_model_check.tcl
endef
$(foreach corner,$(timing_check_corners),$(eval $(call timing_flat,$(corner))))

timing_check_models = MODEL_LIB=$(handoff_build)/$(handoff_name)_$(1).lib EARLY_MODEL_LIB=$(handoff_build)/$(handoff_name)_$(1)_early.lib

timing-model-check: $(foreach corner,$(timing_check_corners),$(timing_check_build)/flat_$(corner).txt \
  $(handoff_build)/$(handoff_name)_$(corner).lib $(handoff_build)/$(handoff_name)_$(corner)_early.lib)
	status=0; \
	for corner in $(timing_check_corners); do \
	  $(call timing_check,model,$$corner,$$corner) $(call timing_check_models,$${corner}) \
	    sta -no_init -exit -threads $(handoff_threads) flow/timing_model_check.tcl > $(timing_check_build)/model_$$corner.log 2>&1 || status=1; \
	  sed -n '/^timing_model_check:/,$$p' $(timing_check_build)/model_$$corner.log; \
	  grep -q '^timing_model_check: PASS' $(timing_check_build)/model_$$corner.log || status=1; \
	done; \
	exit $$status

timing-model-check-fails: $(timing_check_build)/flat_ff.txt $(handoff_build)/$(handoff_name)_ss.lib $(handoff_build)/$(handoff_name)_ss_early.lib
	$(call timing_check,model,ss,ff) $(call timing_check_models,ss) \
	  sta -no_init -exit -threads $(handoff_threads) flow/timing_model_check.tcl > $(timing_check_build)/model_ss_against_ff.log 2>&1; \
	sed -n '/^timing_model_check:/,$$p' $(timing_check_build)/model_ss_against_ff.log; \
	grep -q '^timing_model_check: FAIL' $(timing_check_build)/model_ss_against_ff.log || \
	  { echo "the timing model check did not fail on the SS models against flat timing at FF"; exit 1; }
