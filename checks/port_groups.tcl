# Port groups of the timing checks

# Name each group, whether its paths start or end at the ports, and its ports
set port_groups {
    s_axis_in from {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
    s_axis_tready to {s_axis_tready}
    m_axis_tready from {m_axis_tready}
    m_axis_out to {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
    scan_in from {scan_in[*]}
    scan_out to {scan_out[*]}
    resets from {rst_core_n rst_host_n}
}
