# INSERTION-DELAY BUDGETS
# Mean clock arrival at each partition's port registers behind its core_clk
# pin, in ps, as sign-off measured it at each corner. The top clocks each
# partition pin this much ahead of its own registers. A tree may miss its
# budget by 6% at every corner, so that a tree at its limit at SS stays
# within it at FF.
BUDGET_PS = {
    "atc_slice": {"slow": 365.0, "typical": 272.0, "fast": 221.0},
    "atc_table": {"slow": 540.0, "typical": 404.0, "fast": 329.0},
}
TOLERANCE_SHARE = 0.06

# Sign-off's corner names
SIGNOFF_CORNER = {"slow": "SS", "typical": "TT", "fast": "FF"}


if __name__ == "__main__":
    import sys
    print(" ".join(f"{level} {budget[sys.argv[1]]}" for level, budget in BUDGET_PS.items()))
