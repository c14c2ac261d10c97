# The patched bench outside CI: the workload rates of every seed, and the
# bench on release 1.0's RTL through sign-off, where it must fail.
ECO_SEEDS_RTL ?= $(ECO_BUILD)/rtl
ECO_SEEDS_NAME ?= $(if $(filter rtl rtl/ $(CURDIR)/rtl,$(ECO_SEEDS_RTL)),release-1.0,eco)
ECO_WORKLOAD_SEEDS ?= 34,16,38

.PHONY: eco-seeds eco-bench-release-1.0 test-eco-bench-release-1.0

# workload seeds 0 to 199, four runs at a time
eco-seeds: eco-sources
	python3 eco/seeds.py $(ECO_SEEDS_RTL) $(ECO_BUILD)/tb $(ECO_BUILD)/seeds $(ECO_SEEDS_NAME)

# release 1.0's RTL with the patched bench, through sign-off's design and bench checks
eco-bench-release-1.0: eco-sources
	python3 -c 'import json, sys; d = json.load(open("design.json")); b = d["bench"]; \
	  b["files"] = ["build/eco/tb/gim_ref.sv", "build/eco/tb/gim_proxy_tb.sv"]; \
	  b["plusargs"] = ["+test=workload +seeds=$(ECO_WORKLOAD_SEEDS)" if p.startswith("+test=workload") else p \
	                   for p in b["plusargs"]]; \
	  d["model"] = "build/eco/tb/gim_ref.sv"; json.dump(d, sys.stdout, indent=2)' > build/eco/bench_1.0.json
	printf '%s\n' 'include = "signoff/gim_proxy.limits.toml"' 'name = "gim_proxy-bench-1.0"' \
	  'design = "build/eco/bench_1.0.json"' '' \
	  '[[macro]]' 'name = "fakeram_256x64"' 'model = ["macros/fakeram_256x64.v"]' '' \
	  '[[macro]]' 'name = "fakeram7_128x64"' 'model = ["macros/fakeram7_128x64.v"]' '' \
	  '[[macro]]' 'name = "fakeregfile_128x64"' 'model = ["macros/fakeregfile_128x64.v"]' > build/eco/bench_1.0.toml
	signoff run build/eco/bench_1.0.toml --only design,bench --out build/eco/bench_1.0 > build/eco/bench_1.0.log 2>&1; \
	  status=$$?; cat build/eco/bench_1.0.log; exit $$status

# It must fail exactly on the lone pick chain of the order run and on the
# throughput figure, which the goal of the limits judges against its minimum.
# Sign-off's goals check is left out, because without a layout it also
# errors on die_area_um2.
test-eco-bench-release-1.0:
	! $(MAKE) --no-print-directory eco-bench-release-1.0 > /dev/null
	grep -q '^SIGNOFF FAIL .* failed: bench;' build/eco/bench_1.0.log
	test "$$(grep -c '^ *\(fail\|error\) ' build/eco/bench_1.0.log)" = 1
	grep '^ *fail run/test=order,seed=1: BENCH FAIL, after: ERROR .*lone pick chain: .*release lane left empty' \
	  build/eco/bench_1.0.log
	grep '^FIGURE throughput_pct' 'build/eco/bench_1.0/bench/run.test=workload,seeds=$(ECO_WORKLOAD_SEEDS).log'
	python3 -c 'import json, sys, tomllib; \
	  figure = json.load(open("build/eco/bench_1.0/report.json"))["figures"]["bench_throughput_pct"]; \
	  goal = next(g for g in tomllib.load(open("signoff/gim_proxy.limits.toml", "rb"))["goal"] \
	              if g["figure"] == "bench_throughput_pct"); \
	  print("bench_throughput_pct %s, goal at least %s" % (figure, goal["min"])); sys.exit(figure >= goal["min"])'
	@echo "the patched bench fails on release 1.0 on the lone pick chain and the throughput goal, as it should"
