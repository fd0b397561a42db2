Runs
====

One row for each run that decided something. Timing is setup at the slow
corner (ASAP7 SS 0.63 V 100 C, IHP slow 1.08 V 125 C) with 5% derates and the
specification's uncertainty, from the flow's placement report with estimated
parasitics; hold is with ideal clocks before the tree. Overflow is the
placer's estimate. Area is standard-cell area without fill. Rows after
placement give the flow's own report at that stage: global-route parasitics
at global route, extracted parasitics after routing, hold at the fast corner.
Sign-off rows give the sign-off command's worst slack over all modes and
corners, and its DRC verdict.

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
tap_adapt_asap7  27891ec RTL, a5c7afa flow  global rt. +0.011      0.000     +0.010     0          --       4,991        route_signoff.rst
tap_adapt_asap7  27891ec RTL, a5c7afa flow  final      +0.015      0.000     +0.003     0          0        4,991        route_signoff.rst
tap_adapt_asap7  27891ec RTL, a5c7afa flow  sign-off   +0.0151     0.000     +0.0031    --         pass     4,991        route_signoff.rst
tap_adapt_sg13g2 27891ec RTL, a5c7afa flow  global rt. -0.313      -5.687    +0.051     0          --       695,525      route_signoff.rst
tap_adapt_sg13g2 27891ec RTL, a5c7afa flow  final      -0.335      -3.432    +0.020     0          0        695,525      route_signoff.rst
tap_adapt_sg13g2 27891ec RTL, a5c7afa flow  sign-off   -0.357      -4.097    +0.0176    --         pass     695,880      route_signoff.rst
tap_adapt_asap7  65ee126, 1.5:1 die          global rt. 0.000       0.000     +0.010     0          --       5,043        closure.rst
tap_adapt_asap7  65ee126, 1.5:1 die          final      +0.015      0.000     +0.0015    0          0        5,043        closure.rst
tap_adapt_asap7  ebe8174, make signoff       ECO        +0.0149     0.000     +0.0011    0          0        5,043        closure.rst
tap_adapt_asap7  ebe8174, make signoff       sign-off   +0.0149     0.000     +0.0022    --         pass     5,043        closure.rst
tap_adapt_sg13g2 thresholds 0.48 ns later    global rt. +0.011      0.000     +0.044     0          --       702,256      closure.rst
tap_adapt_sg13g2 thresholds 0.48 ns later    final      -0.262      -2.586    -0.005     0          0        702,256      closure.rst
tap_adapt_sg13g2 estimates at sign-off RC    global rt. -0.143      -3.267    +0.044     0          --       698,149      closure.rst
tap_adapt_sg13g2 estimates at sign-off RC    final      -0.178      -0.276    -0.004     0          0        698,149      closure.rst
tap_adapt_sg13g2 ebe8174, make signoff       ECO        +0.151      0.000     +0.048     0          0        700,489      closure.rst
tap_adapt_sg13g2 5f06bc4, signoff-level      global rt. -0.234      -4.266    +0.047     0          --       699,814      closure.rst
tap_adapt_sg13g2 5f06bc4, signoff-level      final      -0.023      -0.023    +0.024     0          0        699,814      closure.rst
tap_adapt_sg13g2 5f06bc4, signoff-level      ECO        +0.172      0.000     +0.043     0          0        700,563      closure.rst
tap_adapt_sg13g2 5f06bc4, signoff-level      sign-off   +0.1735     0.000     +0.0420    --         pass     700,797      closure.rst
tap_adapt_asap7  0c2f97e, signoff-level      global rt. +0.005      0.000     +0.010     0          --       4,997        closure.rst
tap_adapt_asap7  0c2f97e, signoff-level      final      +0.015      0.000     +0.0026    0          0        4,997        closure.rst
tap_adapt_asap7  0c2f97e, signoff-level      ECO        +0.0151     0.000     +0.0020    0          0        4,998        closure.rst
tap_adapt_asap7  0c2f97e, signoff-level      sign-off   +0.0151     0.000     +0.0025    --         pass     4,998        closure.rst
tap_adapt_asap7  d867155, make signoff       global rt. +0.005      0.000     +0.010     0          --       4,997        closure.rst
tap_adapt_asap7  d867155, make signoff       final      +0.015      0.000     +0.0026    0          0        4,997        closure.rst
tap_adapt_asap7  d867155, make signoff       ECO        +0.0151     0.000     +0.0020    0          0        4,998        closure.rst
tap_adapt_asap7  d867155, make signoff       sign-off   +0.0151     0.000     +0.0025    --         pass     4,998        closure.rst
tap_adapt_sg13g2 d867155, make signoff       global rt. -0.234      -4.266    +0.047     0          --       699,814      closure.rst
tap_adapt_sg13g2 d867155, make signoff       final      -0.023      -0.023    +0.024     0          0        699,814      closure.rst
tap_adapt_sg13g2 d867155, make signoff       ECO        +0.172      0.000     +0.043     0          0        700,563      closure.rst
tap_adapt_sg13g2 d867155, make signoff       sign-off   +0.1735     0.000     +0.0420    --         pass     700,797      closure.rst
tap_adapt_asap7  afc7d83, make signoff       sign-off   +0.0151     0.000     +0.0025    --         pass     4,998        closure.rst
tap_adapt_sg13g2 afc7d83, make signoff       sign-off   +0.1735     0.000     +0.0420    --         pass     700,797      closure.rst
tap_adapt_asap7  code range, afc7d83         ECO        +0.0070     0.000     +0.0020    0          0        5,025        code_range.rst
tap_adapt_asap7  code range, afc7d83         sign-off   +0.0070     0.000     +0.0028    --         pass     5,025        code_range.rst
tap_adapt_sg13g2 code range, first run       sign-off   +0.1731     0.000     +0.0421    --         pass     704,440      code_range.rst
tap_adapt_sg13g2 code range, afc7d83         ECO        +0.172      0.000     +0.043     0          0        704,207      code_range.rst
tap_adapt_sg13g2 code range, afc7d83         sign-off   +0.1731     0.000     +0.0421    --         pass     704,441      code_range.rst
tap_adapt_asap7  a1cc4f0, clean clone        sign-off   +0.0151     0.000     +0.0025    --         pass     4,998        code_range.rst
tap_adapt_sg13g2 a1cc4f0, clean clone        sign-off   +0.1735     0.000     +0.0420    --         pass     700,797      code_range.rst
tap_adapt_asap7  code range, a1cc4f0 clean   sign-off   +0.0070     0.000     +0.0028    --         pass     5,025        code_range.rst
tap_adapt_sg13g2 code range, a1cc4f0 clean   sign-off   +0.1731     0.000     +0.0421    --         pass     704,441      code_range.rst
tap_adapt_sg13g2 spares, a5a3aa9            sign-off   +0.1728     0.000     +0.0421    --         pass     714,331      spares.rst
tap_adapt_asap7  spares, 5d7be4a            sign-off   +0.0068     0.000     +0.0025    --         pass     5,094        spares.rst
tap_adapt_sg13g2 core reset, 644634c        sign-off   +0.1730     0.000     +0.0421    --         pass     704,595      core_reset.rst
tap_adapt_asap7  core reset, 2b5ac2e        sign-off   +0.0068     0.000     +0.0025    --         pass     5,026        core_reset.rst
================ ========================== ========== =========== ========= ========== ========== ======== ============ ======================

The first sign-off run of the IHP code-range ECO failed ``electrical`` on one
fanout of 9 (``runs/code_range.rst``); its timing is given in the row. The
``make signoff`` run of afc7d83 reused the stages built in the same checkout;
the run of a clean clone of a1cc4f0 built every stage.
