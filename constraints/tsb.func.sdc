source constraints/grade_1125.sdc
source constraints/top_func.sdc
