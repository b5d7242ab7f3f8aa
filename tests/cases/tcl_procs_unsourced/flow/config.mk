# No ORFS hooks in this case
