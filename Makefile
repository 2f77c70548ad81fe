# npv_gateway: top-level targets
SIGNOFF_CONFIG := signoff/npv_gateway.toml

.PHONY: ci bench early flow-ci model place signoff clean

# CI: lock, design rules, bench, mutants; flow through global placement; early sign-off; floorplan targets
ci: bench flow-ci early check-floorplan

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci_bench

flow-ci:
	$(MAKE) -C flow ci

early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb --out build/signoff/ci_early

check-floorplan: flow-ci
	$(MAKE) -C flow check-floorplan

model:
	$(MAKE) -C model model

place:
	$(MAKE) -C flow place

signoff:
	$(MAKE) -C flow all
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full
