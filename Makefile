# Anser-CMP build

.PHONY: ci lint

lint:
	verilator --lint-only -Wno-UNUSEDPARAM rtl/common/anser_pkg.sv rtl/common/anser_rf_128x64.sv sim/macros/fakeregfile_128x64.sv --top-module anser_rf_128x64

ci: lint
	@test -f signoff/anser_slice.toml || { echo "ci: signoff/anser_slice.toml is not written yet"; exit 1; }
	signoff run signoff/anser_slice.toml --only lock,design,bench --out build/signoff/ci_slice
