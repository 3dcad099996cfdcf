# The top's Liberty arcs against flat timing of the routed design, and the comparison on broken inputs

.PHONY: handoff-arcs handoff-arcs-fails

HANDOFF_ARCS_DIR ?= build/eu_regfile/handoff_arcs
HANDOFF_ARCS_VIEWS ?= build/eu_regfile/handoff
HANDOFF_FLAT_DIR ?= $(FLAT_FINAL_DIR)
HANDOFF_ARCS_ENV = env TMPDIR=/tmp HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_FLAT_DIR=$(HANDOFF_FLAT_DIR) \
  HANDOFF_WRAPPER=$(HANDOFF_ARCS_DIR)/wrapper.v

# A model may be pessimistic by any amount. Optimism up to 10 ps is taken as
# the error of interpolating its load tables; anything more would hide a
# miss at the next level up.
HANDOFF_TOLERANCE ?= 10

# $(1) view, $(2) corner
handoff_arcs_time = \
	$(HANDOFF_ARCS_ENV) HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY=$(HANDOFF_ARCS_VIEWS)/eu_regfile_$(2).lib \
	  HANDOFF_LIBERTY_MIN=$(HANDOFF_ARCS_VIEWS)/eu_regfile_$(2)_min.lib \
	  HANDOFF_OUT=$(HANDOFF_ARCS_DIR)/$(1)_$(2).txt HANDOFF_LATENCY_OUT=$(HANDOFF_ARCS_DIR)/latency_$(2).txt \
	  sta -no_init -exit scripts/handoff_arcs.tcl > $(HANDOFF_ARCS_DIR)/$(1)_$(2).log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(HANDOFF_ARCS_DIR)/$(1)_$(2).log || tail -n 5 $(HANDOFF_ARCS_DIR)/$(1)_$(2).log; \
	    echo "FAIL the $(1) timing at the $(2) corner stopped"; exit 1; }; \
	grep "^HANDOFF ARCS $(1) $(2) " $(HANDOFF_ARCS_DIR)/$(1)_$(2).log \
	  || { echo "FAIL no port list in $(HANDOFF_ARCS_DIR)/$(1)_$(2).log"; exit 1; }

# The flat netlists and parasitics (make flat-final-extract) and the views
# are read as they stand, so that make never reruns a flow stage for them.
handoff-arcs:
	@for file in $(addprefix $(HANDOFF_FLAT_DIR)/,eu_regfile.v bank_pair.v eu_regfile.spef bank_pair.spef) \
	  $(addprefix $(HANDOFF_ARCS_VIEWS)/eu_regfile,.v _slow.lib _fast.lib _slow_min.lib _fast_min.lib); do \
	  test -f $$file || { echo "FAIL $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_ARCS_DIR)
	@python3 scripts/handoff_arcs.py wrapper $(HANDOFF_ARCS_VIEWS)/eu_regfile.v eu_regfile $(HANDOFF_ARCS_DIR)/wrapper.v
	@$(call handoff_arcs_time,model,slow)
	@$(call handoff_arcs_time,model,fast)
	@$(call handoff_arcs_time,flat,slow)
	@$(call handoff_arcs_time,flat,fast)
	@python3 scripts/handoff_arcs.py compare $(HANDOFF_ARCS_DIR) --tolerance $(HANDOFF_TOLERANCE) \
	  > $(HANDOFF_ARCS_DIR)/compare.txt 2>&1 \
	  || { grep '^FAIL' $(HANDOFF_ARCS_DIR)/compare.txt | head -n 20 || tail -n 5 $(HANDOFF_ARCS_DIR)/compare.txt; \
	    tail -n 1 $(HANDOFF_ARCS_DIR)/compare.txt; exit 1; }
	@tail -n 1 $(HANDOFF_ARCS_DIR)/compare.txt

# The model's port list with one arc taken out, and a flat list without one
# port; each must stop the comparison. They are cut from the last run's lists.
handoff_arcs_case = \
	if python3 scripts/handoff_arcs.py compare $(HANDOFF_ARCS_DIR)/$(1) > $(HANDOFF_ARCS_DIR)/$(1)/compare.txt 2>&1; then \
	  echo "the arc comparison passed $(2)"; exit 1; fi; \
	grep -q "^FAIL $(3)" $(HANDOFF_ARCS_DIR)/$(1)/compare.txt \
	  || { tail -n 3 $(HANDOFF_ARCS_DIR)/$(1)/compare.txt; echo "the arc comparison failed $(2) for another reason"; exit 1; }; \
	echo "the arc comparison fails on $(2), as it should"

handoff-arcs-fails:
	@for corner in slow fast; do for view in model flat; do \
	  test -f $(HANDOFF_ARCS_DIR)/$${view}_$$corner.txt || { echo "FAIL run make handoff-arcs first"; exit 1; }; \
	done; done
	@cd $(HANDOFF_ARCS_DIR) && rm -rf lost_arc lost_port && mkdir lost_arc lost_port \
	  && cp model_*.txt flat_*.txt lost_arc/ && cp model_*.txt flat_*.txt lost_port/
	@sed -i 's/^\(opnd_valid output clk\) .*/\1 none none/' $(HANDOFF_ARCS_DIR)/lost_arc/model_slow.txt
	@! cmp -s $(HANDOFF_ARCS_DIR)/model_slow.txt $(HANDOFF_ARCS_DIR)/lost_arc/model_slow.txt
	@$(call handoff_arcs_case,lost_arc,a model without the opnd_valid arc,an arc on one side only: opnd_valid)
	@sed -i '/^wb_valid /d' $(HANDOFF_ARCS_DIR)/lost_port/flat_fast.txt
	@! cmp -s $(HANDOFF_ARCS_DIR)/flat_fast.txt $(HANDOFF_ARCS_DIR)/lost_port/flat_fast.txt
	@$(call handoff_arcs_case,lost_port,a flat list without wb_valid,the model and the flat run list different ports)
