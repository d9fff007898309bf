[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top check_rule lnk_pkg.sv lnk_crc32.sv lnk_rx_check.sv check_rule.sv
prep -top check_rule
setundef -zero -init

[files]
rtl/common/lnk_pkg.sv
rtl/port/lnk_crc32.sv
rtl/port/lnk_rx_check.sv
formal/check_rule.sv
