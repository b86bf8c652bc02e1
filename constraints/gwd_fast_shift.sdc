# Mode shift of the 1.15 GHz speed grade (ps and fF): the grade's period and budgets, then the mode's constraints
source [file join [file dirname [info script]] grade_1g15.sdc]
source [file join [file dirname [info script]] shift.sdc]
