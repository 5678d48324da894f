set sdc_mode flow

# The flow and signoff both read constraints from the project root.
source flow/mandyas_acl.sdc
