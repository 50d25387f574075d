set sdc_mode flow
source constraints/willow_lane/common.sdc
