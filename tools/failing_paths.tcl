report_failing_paths -format tsv -scene slow -file $out/failing.tsv
