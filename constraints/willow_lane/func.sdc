set sdc_mode func
source constraints/willow_lane/common.sdc
