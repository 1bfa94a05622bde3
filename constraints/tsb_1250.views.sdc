source constraints/grade_1250.sdc
source constraints/top_views.sdc
