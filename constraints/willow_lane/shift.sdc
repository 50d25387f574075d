set sdc_mode shift
source constraints/willow_lane/common.sdc
