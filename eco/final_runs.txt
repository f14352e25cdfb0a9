# Final revision testbench runs
# The bench files are those of the base revision with model/sfb_ref_final.sv after model/sfb_ref.sv.
# credits_final, ordering_classes, retry_classes, regs_final and protocol_classes run the base run
# of their name first, all in the base class, then restart the link for their own cases.
# retry_classes also runs decline_all. The two reset runs are the base runs with one line in four
# critical. Of the base runs, workload and hotline are left out to keep to twelve runs.
+test=workload_mixed +seed=1
+test=latency +seed=2
+test=share +seed=3
+test=share_no_base_credit +seed=4
+test=credits_final +seed=5
+test=ordering_classes +seed=6
+test=retry_classes +seed=7
+test=regs_final +seed=8
+test=reset_core_classes +seed=9
+test=reset_reg_classes +seed=10
+test=protocol_classes +seed=11
+test=random +seed=12
