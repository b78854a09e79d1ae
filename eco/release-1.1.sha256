# release 1.1 hand-off record (runs/handoff.rst), routed DEF and database
191348eb9b87d03c28c278be6530ffaf4437874bca2afadfbce98c714f1da5ce  build/flow/15_final.def
d3574d14c1a05488a0972ecb047165ba45d8bd62ef8eef17e87ae046bd19852f  build/flow/15_final.odb
