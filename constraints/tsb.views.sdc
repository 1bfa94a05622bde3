source constraints/grade_1125.sdc
source constraints/top_views.sdc
