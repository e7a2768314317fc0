# Bacolod-SRU constraints for the layout flow

set sru_mode flow
source constraints/sru_common.sdc
