set sdc_mode shift

# The flow and signoff both read constraints from the project root.
source flow/mandyas_acl.sdc
source flow/mandyas_acl_pin_skew.sdc
