[INFO PSM-0040] All shapes on net VDD are connected.
Elapsed time: 0:01.00[h:]min:sec. CPU time: user 1.00 sys 0.00 (100%). Peak memory: 100000KB.
