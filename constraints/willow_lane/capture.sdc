set sdc_mode capture
source constraints/willow_lane/common.sdc
