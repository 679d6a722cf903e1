# Hand-off views and their checks

# Write the manufacturability-rule report of the final database beside the other views. The report lists
# every exception and stands as written; make manufacturability-rules is the check that fails on one.
RULES_VIEW := $(HANDOFF)/$(TOP)_manufacturability.rpt
views: $(RULES_VIEW)
$(RULES_VIEW): $(FINAL).odb checks/manufacturability_rules.tcl
	@mkdir -p $(@D) $(FLOW)/logs
	@echo "views: manufacturability rules"
	@STAGE_IN=$< RULES_REPORT=$@ $(ROUTE) -log $(FLOW)/logs/views_rules.log checks/manufacturability_rules.tcl > /dev/null || true
	@tail -1 $@ | grep -qE '^[0-9]+ exceptions$$' || { echo "views: the rule report is incomplete"; rm -f $@; exit 1; }
	@grep -E '^rules: [a-z0-9 ]+:' $(FLOW)/logs/views_rules.log | sed 's/^rules: /views: rules: /'
