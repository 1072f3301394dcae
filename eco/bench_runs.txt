# ============================================================================
# bench_runs.txt : bench runs added by the release 1.2 ECO
# ============================================================================
+test=lost +seed=5
