# Reset X check of the top RTL (Icarus), and the same bench without a reset

.PHONY: xcheck xcheck-fails

xcheck:
	scripts/xcheck.sh

xcheck-fails:
	@mkdir -p build/xcheck/skip_reset
	@if XCHECK_OUT=build/xcheck/skip_reset scripts/xcheck.sh -DXCHECK_SKIP_RESET \
	  > build/xcheck/skip_reset/run.log 2>&1; then echo "xcheck passed a run without reset"; exit 1; fi
	@grep -q 'unknown core output' build/xcheck/skip_reset/xcheck.log \
	  || { cat build/xcheck/skip_reset/run.log; echo "xcheck failed the run without reset for another reason"; exit 1; }
	@echo "xcheck fails on a run without reset, as it should"
