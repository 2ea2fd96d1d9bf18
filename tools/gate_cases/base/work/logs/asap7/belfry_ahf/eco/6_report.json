{"finish__flow__errors__count": 0, "finish__timing__setup__ws": 10.8635, "finish__timing__setup__tns": 0, "finish__timing__hold__ws": 7.96109, "finish__timing__hold__tns": 0}
