# Mode func of the 1.05 GHz grade (ps and fF): the grade's period and budgets, then the mode's constraints
source [file join [file dirname [info script]] grade_1g05.sdc]
source [file join [file dirname [info script]] func.sdc]
