Mutants of both levels with the stronger pilot and token checks
===============================================================

The sign-off command's mutant check ran on each level alone
(``signoff run ... --only lock,design,bench,mutants``) on the bench of commit
3eb3c52, with every bench run passing:

=========  ===================  ==================  ==========
Level      General draw         Control draw        Survivors
=========  ===================  ==================  ==========
fau_lane   93.3% (at least 85)  95% (at least 70)   8, 25, 98
fau_top    96.7% (at least 85)  100% (at least 70)  12
=========  ===================  ==================  ==========

The checks added in 3eb3c52 catch the pilot correlator's winner and score
mutants and the tracker's claim-table mutant that survived before. The four
that still survive, and why no test at the top can tell them apart, are
given in the README's known weaknesses. Since the bench run lanes (seed 18)
fails, the mutant check cannot run on later commits (pending list).
