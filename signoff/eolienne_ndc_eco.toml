include = "signoff/eolienne_ndc.limits.toml"
name = "eolienne_ndc_eco"
design = "design_eco.json"
