set sdc_mode shift
source constraints/willow_top/common.sdc
