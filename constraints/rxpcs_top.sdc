# Top level, synthesis and layout

# Build for the main mode. The scan flops check their scan input at either scan_en value, so the
# shift paths are timed and repaired here too.
source [file join [file dirname [info script]] rxpcs_top_func25.sdc]
source [file join [file dirname [info script]] rxpcs_top_scan.sdc]
