# Stand-in for sign-off's parasitics check where its extraction cuts a net that the routed wire joins
# (signoff/pending, parasitics rows): the wires of the nets that the record run names, read from its
# database
NET_WIRES_RUN ?= $(SIGNOFF_FULL)
NET_WIRES_DIR ?= $(if $(VARIANT),build/$(VARIANT)/net_wires,build/net_wires)
NET_WIRES = openroad -python -no_init scripts/check_net_wires.py $(NET_WIRES_RUN)/layout/final.odb \
	$(NET_WIRES_RUN)/report.json

.PHONY: check-net-wires test-check-net-wires

check-net-wires:
	@mkdir -p $(NET_WIRES_DIR)
	$(NET_WIRES) > $(NET_WIRES_DIR)/check.log 2>&1; status=$$?; grep -E '^(sign-off|PASS|FAIL|  |check_net_wires)' \
		$(NET_WIRES_DIR)/check.log; test $$status = 0 || { tail -5 $(NET_WIRES_DIR)/check.log; exit 1; }

# Each of the first paths taken out in turn: the check must fail for at least one of them
test-check-net-wires:
	@mkdir -p $(NET_WIRES_DIR)
	@grep -q '^check_net_wires: ' $(NET_WIRES_DIR)/check.log 2> /dev/null || \
		{ echo "no check-net-wires result to test against in $(NET_WIRES_DIR)"; exit 1; }
	@failed=0; for path in 0 1 2 3 4 5 6 7; do \
		if $(NET_WIRES) --drop-path $$path > $(NET_WIRES_DIR)/drop_$$path.log 2>&1; then :; \
		elif grep -q '^FAIL .* groups$$' $(NET_WIRES_DIR)/drop_$$path.log; then failed=$$((failed + 1)); \
		else tail -5 $(NET_WIRES_DIR)/drop_$$path.log; echo "the check did not run with path $$path taken out"; exit 1; fi; \
	done; \
	test $$failed -gt 0 || { echo "check_net_wires passed every net with each of its first 8 paths taken out"; exit 1; }; \
	echo "check_net_wires failed $$failed of 8 wires with a path taken out, as expected"
