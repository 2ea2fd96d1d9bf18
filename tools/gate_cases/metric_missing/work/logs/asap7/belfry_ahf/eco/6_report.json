{"finish__flow__errors__count": 0, "finish__timing__setup__ws": 10.8635, "finish__timing__setup__tns": 0}
