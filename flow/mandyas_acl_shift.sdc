set sdc_mode shift

# The flow and signoff both read constraints from the project root.
source flow/mandyas_acl.sdc
