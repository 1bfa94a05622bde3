# A credit above any arrival that the top gives, which the check must refuse
set hold_credit 100
