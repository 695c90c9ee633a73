# Protocol model runs

`make model` on commit 8d3c640 (rumur, verifiers compiled with
`cc -O2 -mcx16`), on a machine shared with place and route runs.

| model or planted fault | result | states | rules fired | time |
|---|---|---|---|---|
| buffer_life | pass | 3,181,440 | 44,567,220 | 71 s |
| bank_pipeline | pass | 1,182,071 | 1,880,146 | 32 s |
| buffer_life fault 1 to 7 | each caught after 7 to 13 steps | | | under 2 s each |
| bank_pipeline fault 1 (bypass on address only, R4) and 2 (no bypass) | each caught after 8 steps | | | under 5 s each |

The faults and the cases made from their counterexamples are listed in
`doc/protocol_models.rst`.

## Release run of release 1.4, commit 904611e

`make model` in the release run of 904611e (`runs/release.md`): both models
completed without error and each of the nine planted faults was caught, in
115 s.

## Release run of release 1.2, commit 261ae2a

`make model` as part of the release run of 261ae2a (`runs/release.md`):
buffer_life passed with 3,181,440 states and 44,567,220 rules fired in 46 s,
bank_pipeline with 1,182,071 states and 1,880,146 rules in 20 s. Each of the
nine planted faults was caught after 7 to 13 steps. The models do not read
the RTL, and the output modes and the lane trim add no protocol that they
cover, so these are the same figures again.

## Release run, commit 3be62e2

`make model` as part of the release run of 3be62e2 (`runs/release.md`):
buffer_life passed with 3,181,440 states and 44,567,220 rules fired in 59 s,
bank_pipeline with 1,182,071 states and 1,880,146 rules in 23 s. Each of the
nine planted faults was caught after 7 to 13 steps. The models do not read
the RTL, so these are the figures of 30f3823 again.

## Release run, commit 30f3823

`make model` as part of the release run (`runs/release.md`), on a machine
that ran nothing else: buffer_life passed with 3,181,440 states and 44,567,220
rules fired in 64 s, bank_pipeline with 1,182,071 states and 1,880,146 rules
in 24 s, the same state counts as at 8d3c640. Each of the nine planted faults
was caught after 7 to 13 steps.
