# Bacolod-SRU scan shift mode

set sru_mode shift
source constraints/sru_common.sdc
