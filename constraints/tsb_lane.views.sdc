source constraints/grade_1125.sdc
source constraints/lane_views.sdc
