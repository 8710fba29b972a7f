// Attaches the revision B probe to every tree node of the patched RTL, and its report.
bind msu_node msu_shortcut_probe u_shortcut_probe (
  .clk             (clk),
  .shortcut_enable (shortcut_enable),
  .decide          (decide),
  .end_l           (end_l),
  .end_r           (end_r)
);

bind firenze_msu_tb msu_shortcut_probe_report u_shortcut_probe_report ();
