# Bitplane ECO bench

ECO_BUILD := build/eco
ECO_PATCH ?= eco/vc1_bitplane_reuse.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL))
ECO_EXTRA_RUNS := +test=bitplanes

.PHONY: eco-bench

eco-bench:
# Copy the frozen RTL
	@if [ -z "$(ECO_RTL_FILES)" ]; then echo "eco-bench: RTL is not set; include eco/eco.mk from the Makefile"; exit 1; fi
	@echo "eco-bench: copying rtl/ to $(ECO_BUILD)/rtl"
	@rm -rf $(ECO_BUILD)/rtl
	@mkdir -p $(ECO_BUILD)
	@cp -r rtl $(ECO_BUILD)/rtl

# Apply the patch with no fuzz and no offset, because either means that the frozen RTL has moved
	@echo "eco-bench: applying $(ECO_PATCH)"
	@patch --directory=$(ECO_BUILD) --strip=1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
		--reject-file=- --input=$(abspath $(ECO_PATCH)) > $(ECO_BUILD)/patch.log 2>&1 \
		|| { cat $(ECO_BUILD)/patch.log; echo "eco-bench: the patch does not apply"; exit 1; }
	@cat $(ECO_BUILD)/patch.log
	@if grep -q -i -e offset -e fuzz $(ECO_BUILD)/patch.log; then \
		echo "eco-bench: the patch applies only with an offset or fuzz"; exit 1; \
	fi

# Run the bench's default runs and the bitplane run on the copy
# The default runs are read from the bench script so that the list follows it.
	@block=$$(sed -n '/^default_runs=(/,/^)/p' scripts/run_bench.sh | sed '1d;$$d' | grep -v '^[[:space:]]*$$'); \
	runs=$$(printf '%s\n' "$$block" | sed -n 's/^[[:space:]]*"\(+[^"]*\)"[[:space:]]*$$/\1/p'); \
	count=$$(printf '%s' "$$runs" | grep -c .); \
	if [ -z "$$runs" ] || [ "$$count" -ne "$$(printf '%s\n' "$$block" | wc -l)" ]; then \
		echo "eco-bench: cannot read the default runs of scripts/run_bench.sh"; exit 1; \
	fi; \
	echo "eco-bench: $$count default runs and $(ECO_EXTRA_RUNS) on the patched copy, logs in $(ECO_BUILD)/bench"; \
	RTL_FILES="$(ECO_RTL_FILES)" BENCH_BUILD=$(ECO_BUILD)/bench \
		BENCH_RUNS="$$(printf '%s\n%s' "$$runs" "$(ECO_EXTRA_RUNS)")" scripts/run_bench.sh
