source constraints/grade_1250.sdc
source constraints/lane_views.sdc
