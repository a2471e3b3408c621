# -----------------------------------------------------------------------------
# layout_settings.tcl : laypnr settings of the top, kept in its database
# -----------------------------------------------------------------------------

# laypnr's repair sharpens every net that runs into or over a hardened block
# against crosstalk, which no sign-off limit asks for. At the top that put
# 13,548 buffers on 11,505 nets at global route and crowded the spine.
set_signoff_parts -noise_cures 0
