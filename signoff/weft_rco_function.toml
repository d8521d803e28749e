# ============================================================================
# weft_rco_function.toml : coverage and mutants over the passing runs
# ============================================================================

# The coverage and mutant checks judge nothing while any bench run fails,
# and stale_acks fails by design (specification section 10.6). This
# configuration differs from weft_rco.toml only in its design file, which
# scripts/passing_runs.py writes from design.json without the runs that
# signoff/pending lists. Its figures stand in for the two pending rows.
include = ["signoff/weft_rco.limits.toml", "signoff/weft_rco.common.toml"]
name    = "weft_rco"
design  = "build/signoff/passing/design.json"
