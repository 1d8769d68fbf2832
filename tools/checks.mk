# gate-level benches of scripts/checks.mk, four-state: $(call check_sim,FILES.f,TOP,PLUSARGS)
check_sim = $(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(CHECK_THREADS) \
    --build-threads $(CHECK_THREADS) --seed 1 $(3)
