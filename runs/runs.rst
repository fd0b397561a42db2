Runs
====

One row for each run that decided something. Timing is setup at the slow
corner (ASAP7 SS 0.63 V 100 C, IHP slow 1.08 V 125 C) with 5% derates and the
specification's uncertainty, from the flow's placement report with estimated
parasitics; hold is with ideal clocks before the tree. Overflow is the
placer's estimate. Area is standard-cell area without fill. Rows after
placement give the flow's own report at that stage: global-route parasitics
at global route, extracted parasitics after routing, hold at the fast corner.

================ ========================== ========== =========== ========= ========== ========== ======== ============ ======================
Level            Run                        Stage      WNS (ns)    TNS (ns)  Hold (ns)  Overflow   DRC      Area (um2)   Record
================ ========================== ========== =========== ========= ========== ========== ======== ============ ======================
tap_adapt_asap7  8 lanes, first RTL         synthesis  --          --        --         --         --       7,180        trial_synthesis.rst
tap_adapt_sg13g2 8 lanes, first RTL         synthesis  --          --        --         --         --       775,943      trial_synthesis.rst
tap_adapt_asap7  4 lanes, 3b6e74e           placement  -0.445      -6.435    --         --         --       4,585        placement.rst
tap_adapt_asap7  4 lanes, 0d637f2           placement  +0.016      0.000     --         --         --       4,703        placement.rst
tap_adapt_sg13g2 4 lanes, 0d637f2           placement  -0.042      -0.288    +0.069     0.52%      --       622,383      placement.rst
tap_adapt_asap7  d3a951f RTL, a64e5a9 flow  route      -0.015      -0.091    +0.002     0          0        4,989        route_first.rst
tap_adapt_sg13g2 d3a951f RTL, a64e5a9 flow  global rt. -0.318      -6.588    +0.044     0          --       695,278      route_first.rst
================ ========================== ========== =========== ========= ========== ========== ======== ============ ======================
