[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top link_rule lnk_pkg.sv lnk_link_ctrl.sv link_rule.sv
prep -top link_rule
setundef -zero -init

[files]
rtl/common/lnk_pkg.sv
rtl/port/lnk_link_ctrl.sv
formal/link_rule.sv
